// 256x32 SRAM wrapper

module rect_sram_256x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic bist_enable,
  input  rect_pkg::bist_bus_t bist_bus,
  input  logic bist_select,
  input  logic bist_inject,
  input  logic bist_clear,
  output logic bist_fail
);

  logic macro_bist_enable;
  logic macro_bist_men;
  logic macro_bist_wen;
  logic macro_bist_ren;
  logic [7:0] macro_bist_address;
  logic [31:0] macro_bist_data_in;

  rect_mbist_collar #(
    .ADDR_W(8),
    .DATA_W(32)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .macro_bist_enable(macro_bist_enable),
    .macro_bist_men(macro_bist_men),
    .macro_bist_wen(macro_bist_wen),
    .macro_bist_ren(macro_bist_ren),
    .macro_bist_address(macro_bist_address),
    .macro_bist_data_in(macro_bist_data_in),
    .macro_data_out(read_data)
  );

  // Block the functional port while BIST owns the macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN((read | write) & ~bist_enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(macro_bist_wen),
    .A_BIST_REN(macro_bist_ren),
    .A_BIST_ADDR(macro_bist_address),
    .A_BIST_DIN(macro_bist_data_in),
    .A_BIST_BM({32{1'b1}})
  );

endmodule
