// SRAM BIST monitor state

package rect_sram_monitor_pkg;

  // Set by the testbench
  // Every variable starts from an explicit value, because Verilator fills the rest randomly in gate simulation.
  bit armed = 1'b0;
  bit selection_known = 1'b0;
  logic [31:0] selected = '0;
  bit early_end_allowed = 1'b0;

  // Report deviations with $error while set, and with $display once cleared
  // The faults run clears it to read the fail bits of a broken pass, because Verilator stops at the first $error.
  bit deviations_stop = 1'b1;

  // Counted by the monitors at each window end
  int passes_complete = 0;
  int windows_idle = 0;
  int passes_ended_early = 0;
  int windows_not_judged = 0;

  // Counted at each reported deviation
  int deviations = 0;

  // Kept by MBIST index, each entry set at time 0 by its own macro's model and monitor
  // Icarus takes no default in a package's array pattern.
  int macro_deviations [0:31];
  string first_deviation [0:31];
  string macro_name [0:31];
  int planted_class [0:31];
  string planted_subtype [0:31];

endpackage
