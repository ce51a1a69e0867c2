# Coverage exclusions

# Three-lane code in the two-lane build
[[coverage.exclude]]
module = "rect_edge_walker"
text = ["if (padding) begin"]
reason = "A cell of 64 pixels always ends on a full group at two lanes, so padding is only set at LANES = 3."

[[coverage.exclude]]
module = "rect_span_generator"
text = ["end else if (span_push && choose_pad) begin"]
reason = "Pad spans come only from walker padding, which two lanes never need."

[[coverage.exclude]]
module = "rect_span_generator"
text = ["2'd2: begin"]
reason = "A span starts at most LANES - 1 pixels into its row, so an offset of two gradients needs three lanes."

# Tile clear that waits
[[coverage.exclude]]
module = "rect_back_end"
text = ["if (tags_clear) begin"]
reason = "The clear state's wait for no outstanding burst and an idle loader. The drain state leaves only when no burst is outstanding and the loader is idle, and nothing reads between tiles, so the clear never finds a read in flight."
