# Clock and reset domain crossings

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sample_q"]
stages = 2
modes = ["func", "bist", "jtag"]
reason = "The core reset is sampled by a two-flop synchronizer in clk, whose output clears the domain synchronously."

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
to = ["u_axil_reset.sample_q"]
stages = 2
modes = ["func", "bist", "jtag"]
reason = "The register reset is sampled by a two-flop synchronizer in s_axil_aclk, whose output clears the domain synchronously."

# Reset bypass in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "With test_mode high the synchronizers are bypassed and the resets come straight from the pins, which the tester holds inactive while it shifts."

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asks for an asynchronous TAP reset. TMS is held high while trst_n rises, so the TAP stays in Test-Logic-Reset and no register leaves its reset value on the first tck edge."

# BIST handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request"]
to = ["u_mbist.u_request_sync.stage_q"]
stages = 2
reason = "Request level from the TAP, changed only on Update-DR and at Test-Logic-Reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.acknowledge"]
to = ["u_tap.u_acknowledge_sync.stage_q"]
stages = 2
reason = "Acknowledge level back to the TAP, raised when the core takes a request and lowered when that request falls."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
to = ["u_tap.u_done_sync.stage_q"]
stages = 2
reason = "Done level, raised after the fail bits are final and held until the next request is taken or a core reset."

# BIST fields
[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_select", "u_tap.mbist_inject"]
to = ["u_mbist.bist_select", "u_mbist.bist_inject"]
reason = "Select and inject change only with the Update-DR that raises the request, and the core takes them only while its synchronized request is high, two or more clk edges after the change."

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.dr_shift_q"]
reason = "The TAP captures the fail bits only while its synchronized done is high and no request of its own waits to be taken. They are final before done rises and stay unchanged for at least 32 clk cycles after it falls."
