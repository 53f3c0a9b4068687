FLOW_HOME ?= /opt/orfs/flow

TILE_CONFIG := flow/pechora_tile/config.mk
TILE_WORK := $(CURDIR)/build/flow/pechora_tile
TILE_STAMPS := build/flow/pechora_tile/stamps
TILE_RESULTS := build/flow/pechora_tile/results/asap7/pechora_tile/base
TILE_SYNTH_NETLIST := $(TILE_RESULTS)/1_2_yosys.v
TILE_SYNTH_ODB := $(TILE_RESULTS)/1_synth.odb
TILE_FLOORPLAN_ODB := $(TILE_RESULTS)/2_floorplan.odb
TILE_PLACED_ODB := $(TILE_RESULTS)/3_place.odb
TILE_CTS_ODB := $(TILE_RESULTS)/4_cts.odb
TILE_ROUTED_ODB := $(TILE_RESULTS)/5_route.odb
TILE_FINAL_ODB := $(TILE_RESULTS)/6_final.odb
TILE_FINAL_GDS := $(TILE_RESULTS)/6_final.gds
TILE_ECO_DIR := $(TILE_WORK)/results/asap7/pechora_tile/eco
TILE_ECO_ODB := $(TILE_ECO_DIR)/6_final.odb
TILE_ECO_GDS := $(TILE_ECO_DIR)/6_final.gds
TILE_VIEWS_DIR := build/flow/pechora_tile/views
TILE_PICTURE := build/flow/pechora_tile/tile_placed.png
TILE_ROUTED_PICTURE := build/flow/pechora_tile/tile_routed.png

# ORFS
# DONT_USE_CELLS goes on the command line because the platform's config.mk
# overwrites it. DFFHQx4 has no scan twin, so the mapper must not use it.
# Synthesis maps to LVT and RVT only. Left to choose, ABC made 30% of the
# cells SLVT at 909 ps, over the specification's limit of 28%, so SLVT is kept
# for the resizer's Vt swaps on the paths that need it.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL
# ORFS runs its targets one at a time (-j1), since under make -j it started yosys before canonicalization had written its input.
tile_orfs = $(MAKE) -j1 --no-print-directory -C $(TILE_WORK) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=8 \
            DONT_USE_CELLS='$(1)'
TILE_ORFS = $(call tile_orfs,$(TILE_DONT_USE))

# STAGE INPUTS
# A stage reruns only when the hash of its inputs differs from its stamp, or
# its result is missing. File dates are not used, because a fresh checkout
# gets the build folder back with new dates. Each hash takes in the stamp of
# the stage before, so a rerun carries down the flow, and only its own
# sections of config.mk, so a placement setting does not rerun synthesis.
TILE_RTL = rtl/pechora_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/pechora_tile.sv
TILE_HOOKS := flow/pechora_tile

# $(1) stage, $(2) stage before, $(3) config.mk sections, $(4) files, $(5) result, $(6) commands
define tile_stage
.PHONY: tile-$(1)
tile-$(1): $(if $(2),tile-$(2))
	@mkdir -p $(TILE_STAMPS) $(TILE_WORK)
	@set -o pipefail; \
	settings=$(if $(3),$$$$(awk -v want='^# ($(3))$$$$' '/^# [A-Z][A-Z ]*$$$$/ { section = $$$$0 } section ~ want' $(TILE_CONFIG)),none) || exit 1; \
	[ -n "$$$$settings" ] || { echo "tile-$(1): no '$(3)' section in $(TILE_CONFIG)" >&2; exit 1; }; \
	hash=$$$$( { $(if $(2),cat $(TILE_STAMPS)/$(2);) echo "$$$$settings"; echo "$(TILE_SYNTH_DONT_USE)"; $(if $(strip $(4)),cat $(4);) } | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(5) ] && [ "$$$$hash" = "$$$$(cat $(TILE_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "tile-$(1): inputs unchanged, keeping $(5)"; \
	else \
	  rm -f $(TILE_STAMPS)/$(1); \
	  $(6) && echo $$$$hash > $(TILE_STAMPS)/$(1); \
	fi
endef

# TOOLS
# The installed tools count as an input of synthesis, and so of every stage.
.PHONY: tile-tools
tile-tools:
	@mkdir -p $(TILE_STAMPS)
	@{ openroad -version && yosys -V; } > $(TILE_STAMPS)/tools

# STAGES
# The netlist does not depend on the SDC, so a constraint change only rebuilds
# the synthesis database. ORFS reads the SDC there from its copy made by yosys,
# which is refreshed first.
$(eval $(call tile_stage,netlist,tools,DESIGN|SOURCES|LIBRARIES|SYNTHESIS,\
  $(TILE_RTL),$(TILE_SYNTH_NETLIST),\
  $(call tile_orfs,$(TILE_SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys))

$(eval $(call tile_stage,synth,netlist,,\
  constraints/pechora_tile.sdc,$(TILE_SYNTH_ODB),\
  cp constraints/pechora_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc && $(TILE_ORFS) do-1_synth))

$(eval $(call tile_stage,floorplan,synth,REPAIR AND REPORTS|FLOORPLAN,\
  $(TILE_HOOKS)/scan_swap.tcl $(TILE_HOOKS)/pdn.tcl $(TILE_HOOKS)/pins.tcl,$(TILE_FLOORPLAN_ODB),\
  $(TILE_ORFS) do-floorplan))

$(eval $(call tile_stage,place,floorplan,PLACEMENT,\
  $(TILE_HOOKS)/guides.tcl $(TILE_HOOKS)/scan_chains.tcl $(TILE_HOOKS)/scan_enable.tcl \
  $(TILE_HOOKS)/scan_enable_groups.tcl,$(TILE_PLACED_ODB),\
  $(TILE_ORFS) do-place))

$(eval $(call tile_stage,picture,place,,\
  $(TILE_HOOKS)/picture.tcl,$(TILE_PICTURE),\
  TILE_ODB=$(TILE_PLACED_ODB) TILE_PICTURE=$(TILE_PICTURE) openroad -exit -no_init $(TILE_HOOKS)/picture.tcl))

$(eval $(call tile_stage,cts,place,CLOCK TREE,\
  $(TILE_HOOKS)/pre_cts.tcl $(TILE_HOOKS)/post_cts.tcl,$(TILE_CTS_ODB),\
  $(TILE_ORFS) do-cts))

$(eval $(call tile_stage,route,cts,ROUTING,\
  $(TILE_HOOKS)/route_layers.tcl flow/route_repair.tcl,$(TILE_ROUTED_ODB),\
  $(TILE_ORFS) do-route))

# The GDS is streamed from the final database, so it is rebuilt with it.
$(eval $(call tile_stage,final,route,,\
  ,$(TILE_FINAL_GDS),\
  rm -f $(TILE_FINAL_GDS) && $(TILE_ORFS) do-finish && $(TILE_ORFS) do-gds))

# ECO
# The filled database is written again as the flow variant eco, with the setup misses left after routing
# closed by Vt swaps (eco.tcl). The flow's final report and GDS steps then run on it.
$(eval $(call tile_stage,eco,final,,\
  $(TILE_HOOKS)/eco.tcl,$(TILE_ECO_GDS),\
  rm -rf $(TILE_ECO_DIR) && \
  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TILE_HOOKS)/eco.tcl ECO_SOURCE=$(CURDIR)/$(TILE_RESULTS)/6_1_fill.odb \
    ECO_DIR=$(TILE_ECO_DIR) ECO_STEP=extract RUN_LOG_NAME_STEM=6_eco_extract && \
  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TILE_HOOKS)/eco.tcl ECO_SOURCE=$(CURDIR)/$(TILE_RESULTS)/6_1_fill.odb \
    ECO_DIR=$(TILE_ECO_DIR) ECO_STEP=swap RUN_LOG_NAME_STEM=6_eco && \
  cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_DIR)/ && \
  $(TILE_ORFS) FLOW_VARIANT=eco do-6_report do-gds))

$(eval $(call tile_stage,routed-picture,eco,,\
  $(TILE_HOOKS)/picture.tcl,$(TILE_ROUTED_PICTURE),\
  TILE_ODB=$(TILE_ECO_ODB) TILE_PICTURE=$(TILE_ROUTED_PICTURE) openroad -exit -no_init $(TILE_HOOKS)/picture.tcl))

# VIEWS
# One openroad session per corner, each on the final database with its own
# extraction, the three side by side. The GDS, netlist and SDC are handed
# over beside them.
TILE_VIEW_RUN = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_SDC=$(CURDIR)/constraints/pechora_tile.sdc \
                VIEW_SOURCE=$(TILE_ECO_ODB) VIEWS_DIR=$(CURDIR)/$(TILE_VIEWS_DIR)

$(eval $(call tile_stage,views,eco,,\
  flow/views.tcl constraints/pechora_tile.sdc,$(TILE_VIEWS_DIR)/pechora_tile_ff.lib,\
  { $(TILE_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=7_views_ss & slow=$$$$!; \
    $(TILE_VIEW_RUN) VIEW_CORNER=typical RUN_LOG_NAME_STEM=7_views_tt & typical=$$$$!; \
    $(TILE_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=7_views_ff && wait $$$$slow && wait $$$$typical; } && \
  cp $(TILE_ECO_GDS) $(TILE_VIEWS_DIR)/pechora_tile.gds && \
  cp $(TILE_ECO_DIR)/6_final.v $(TILE_VIEWS_DIR)/pechora_tile.v && \
  cp constraints/pechora_tile.sdc $(TILE_VIEWS_DIR)/pechora_tile.sdc))
