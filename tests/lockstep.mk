# SRAM model checks

.PHONY: lockstep lockstep-broken

# Project models against the kit's in lockstep, then the fault modes
lockstep:
	tests/sram_checks.sh lockstep

# The checks must fail on broken copies of the model
lockstep-broken:
	tests/sram_checks.sh broken
