// Rectifier shared definitions

package rect_pkg;

  // Coordinate widths
  localparam int COORD_W = 24;
  localparam int FINE_W = 28;
  localparam int POSE_W = 24;
  localparam int HEIGHT_W = 16;

  // Reserved coordinate of an invalid post
  localparam logic [COORD_W-1:0] INVALID_COORD = 24'h800000;

  // Frame geometry
  localparam int FRAME_WIDTH = 1024;
  localparam int ROW_W = 11;
  localparam int SLOTS = 16;

  // Memory BIST broadcast from the controller to every collar
  typedef struct packed {
    logic [8:0] address;
    logic write;
    logic read;
    logic polarity;
    logic checkerboard;
    logic compare;
  } bist_bus_t;

endpackage
