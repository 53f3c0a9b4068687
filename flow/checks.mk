# PROJECT CHECKS
# Each level's final database, netlist and parasitics as its sign-off run writes them. Any of them can be
# given on the command line, for example CHECK_TILE_ODB=build/flow/pechora_tile/results/asap7/pechora_tile/base/3_place.odb.
CHECK_TILE_OUT ?= build/signoff/pechora_tile
CHECK_TOP_OUT ?= build/signoff/pechora_mme
CHECK_TILE_ODB ?= $(CHECK_TILE_OUT)/layout/final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_OUT)/layout/final.odb
CHECK_TILE_NETLIST ?= $(CHECK_TILE_OUT)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_OUT)/layout/final.v
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 1

.PHONY: checks check-gated-flops check-slvt check-channels check-reset-x check-scan-shift check-power-ratio \
        check-flat-timing

checks: check-gated-flops check-slvt check-channels check-reset-x check-scan-shift check-power-ratio check-flat-timing

check-gated-flops:
	CHECK_FILE=$(CHECK_TILE_ODB) $(CHECK_OPENROAD) scripts/gated_flops.tcl || { echo "checks: gated_flops failed on $(CHECK_TILE_ODB)"; exit 1; }
	CHECK_FILE=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/gated_flops.tcl || { echo "checks: gated_flops failed on $(CHECK_TOP_ODB)"; exit 1; }

check-slvt:
	CHECK_FILE=$(CHECK_TILE_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl || { echo "checks: slvt_share failed on $(CHECK_TILE_ODB)"; exit 1; }
	CHECK_FILE=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl || { echo "checks: slvt_share failed on $(CHECK_TOP_ODB)"; exit 1; }

# The tile's utilization is held by scripts/check_floorplan.tcl.
check-channels:
	CHECK_FILE=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/utilization.tcl || { echo "checks: utilization failed on $(CHECK_TOP_ODB)"; exit 1; }

check-reset-x:
	scripts/reset_xcheck

check-scan-shift:
	scripts/scan_shift pechora_tile $(CHECK_TILE_NETLIST)
	scripts/scan_shift pechora_mme $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

check-power-ratio:
	scripts/power_ratio $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_OUT)/parasitics/SS.spef $(CHECK_TILE_OUT)/parasitics/SS.spef

# Both corners run, each in a session of its own, and the target fails at the end if either did.
check-flat-timing:
	@status=0; \
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_TOP_OUT=$(CHECK_TOP_OUT) FLAT_BLOCK_OUT=$(CHECK_TILE_OUT) \
	    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl || { echo "checks: flat_timing failed at $$corner"; status=1; }; \
	done; \
	exit $$status
