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
    logic [1:0] background;
    logic compare;
    logic running;
  } bist_bus_t;

  // Backgrounds of the March passes
  localparam logic [1:0] BACKGROUND_SOLID = 2'd0;
  localparam logic [1:0] BACKGROUND_COLUMN = 2'd1;
  localparam logic [1:0] BACKGROUND_PHYSICAL = 2'd2;

endpackage
