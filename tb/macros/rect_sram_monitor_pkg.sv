// SRAM BIST monitor state

package rect_sram_monitor_pkg;

  // Set by the testbench
  // Every variable starts from an explicit value, because Verilator fills the rest randomly in gate simulation.
  bit armed = 1'b0;
  bit selection_known = 1'b0;
  logic [31:0] selected = '0;
  bit early_end_allowed = 1'b0;

  // Counted by the monitors at each window end
  int passes_complete = 0;
  int windows_idle = 0;
  int passes_ended_early = 0;
  int windows_not_judged = 0;

  // Counted at each reported deviation
  int deviations = 0;

endpackage
