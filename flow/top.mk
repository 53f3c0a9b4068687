TOP_CONFIG := $(CURDIR)/flow/pechora_mme/config.mk
TOP_WORK ?= $(CURDIR)/build/flow/pechora_mme
TOP_RESULTS = $(TOP_WORK)/results/asap7/pechora_mme/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_FLOORPLAN_ODB = $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
TOP_TILE_VIEWS ?= $(CURDIR)/build/flow/pechora_tile/views
TOP_CORES ?= 4

# The platform overwrites DONT_USE_CELLS from a design's config, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# -j1: ORFS targets one at a time under make -j, as for the tile.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           NUM_CORES=$(TOP_CORES) TILE_VIEWS=$(TOP_TILE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# INPUTS BY STAGE
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_TILE_FILES = $(TOP_TILE_VIEWS)/pechora_tile.lef $(TOP_TILE_VIEWS)/pechora_tile_ss.lib \
                 $(TOP_TILE_VIEWS)/pechora_tile_ff.lib
TOP_MEMORY_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib
TOP_MEMORY_FILES = $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_PLATFORM)/lef/fakeram_256x64.lef \
                   $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib
TOP_SYNTH_INPUTS = rtl/pechora_pkg.sv rtl/clock_gate.sv rtl/regfile_128x64.sv rtl/ram_256x64.sv \
                   $(sort $(wildcard rtl/mme_*.sv)) rtl/pechora_mme.sv constraints/pechora_mme.sdc \
                   flow/pechora_mme/config.mk $(TOP_TILE_FILES) $(TOP_MEMORY_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth flow/pechora_mme/geometry.tcl flow/pechora_mme/die_area.tcl \
                       flow/pechora_mme/macros.tcl flow/pechora_mme/pins.tcl flow/pechora_mme/pin_order.txt \
                       flow/pechora_mme/pdn.tcl flow/pechora_tile/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan flow/pechora_mme/resize_pre.tcl flow/pechora_mme/resize_post.tcl \
                   flow/pechora_mme/place_repair.tcl flow/pechora_mme/place_checks.tcl \
                   flow/pechora_mme/top_image.tcl flow/pechora_tile/scan_chains.tcl flow/pechora_mme/far_row_buffers.tcl
TOP_CTS_INPUTS = $(TOP_STAMPS)/place flow/pechora_mme/cts_pre.tcl flow/pechora_mme/cts_post.tcl \
                 flow/pechora_mme/tile_insertion.tcl
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts flow/pechora_mme/route_layers.tcl flow/route_repair.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt flow/pechora_mme/route_detail.tcl
TOP_ECO_INPUTS = $(TOP_STAMPS)/route flow/pechora_mme/eco.tcl flow/pechora_mme/eco_procs.tcl \
                 flow/pechora_mme/eco_repair.tcl
TOP_SWAP_INPUTS = $(TOP_STAMPS)/eco flow/pechora_mme/slew_swap.tcl
TOP_SPLIT_INPUTS = $(TOP_STAMPS)/swap flow/pechora_mme/slew_split.tcl
TOP_TRIM_INPUTS = $(TOP_STAMPS)/split flow/pechora_mme/trim.tcl $(TOP_TILE_VIEWS)/pechora_tile_tt.lib
TOP_FINAL_INPUTS = $(TOP_STAMPS)/trim flow/pechora_mme/layer_rc.tcl $(TOP_TILE_VIEWS)/pechora_tile.gds

# CONTENT STAMPS
# A stage runs again only when the hash over its inputs' contents differs from its stamp. The stamp of one
# stage is an input of the next, so a change reruns everything after it.
# $(1) stage, $(2) inputs, $(3) ORFS targets, $(4) commands after the stage
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@for file in $(2); do test -f $$file || { echo "top $(1): missing input $$file"; exit 1; }; done
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(TOP_STAMPS)/$(1) ] && [ "$$(cat $(TOP_STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && \
	  $(if $(strip $(3)),$(TOP_ORFS) $(3) &&) $(if $(4),$(4) &&) echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

# The top reads the routed tile's views unless a target names others (CI names the placed tile's). Under
# make -j the views must exist before synthesis starts.
ifeq ($(TOP_TILE_VIEWS),$(CURDIR)/build/flow/pechora_tile/views)
top-synth: tile-views
endif

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-swap top-split top-trim top-final top-views

top-synth:
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),do-place,$(TOP_IMAGE_COMMAND))

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),do-cts)

# Global routing is a stage of its own, so that a run can be judged before detailed routing.
top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),do-5_1_grt)

top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The slew ECO reads the filled database of the route stage and writes the routed database 5_4_eco.odb, so
# that a rerun starts again from the router's result. Its clock changes (eco.tcl) and its repairs
# (eco_repair.tcl) run in sessions of their own, so that the repairs read the SDC on the changed clock tree.
# The slew swap reads that and writes the routed database that the final stage reads (slew_swap.tcl).
TOP_ECO_DIR = $(TOP_RESULTS)/eco
TOP_ECO_RUN = $(TOP_ORFS) run ECO_DIR=$(TOP_ECO_DIR) ECO_SOURCE=$(TOP_RESULTS)/5_3_fillcell.odb \
              ECO_SDC=$(CURDIR)/constraints/pechora_mme.sdc

TOP_ECO_COMMANDS = rm -rf $(TOP_ECO_DIR) && \
  $(TOP_ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/pechora_mme/eco.tcl ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract && \
  $(TOP_ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/pechora_mme/eco.tcl ECO_STEP=clocks RUN_LOG_NAME_STEM=5_4_eco_clocks && \
  $(TOP_ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/pechora_mme/eco_repair.tcl ECO_STEP=repair \
    ECO_OUT=$(TOP_RESULTS)/5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco

top-eco: top-route
	$(call top_stage,eco,$(TOP_ECO_INPUTS),,$(TOP_ECO_COMMANDS))

TOP_SWAP_DIR = $(TOP_RESULTS)/swap
TOP_SWAP_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pechora_mme/slew_swap.tcl SWAP_DIR=$(TOP_SWAP_DIR) \
               SWAP_SOURCE=$(TOP_RESULTS)/5_4_eco.odb

TOP_SWAP_COMMANDS = rm -rf $(TOP_SWAP_DIR) && \
  $(TOP_SWAP_RUN) SWAP_STEP=extract RUN_LOG_NAME_STEM=5_5_swap_extract && \
  $(TOP_SWAP_RUN) SWAP_STEP=swap SWAP_SDC=$(TOP_RESULTS)/5_route.sdc SWAP_OUT=$(TOP_RESULTS)/5_5_swap.odb \
    RUN_LOG_NAME_STEM=5_5_swap

top-swap: top-eco
	$(call top_stage,swap,$(TOP_SWAP_INPUTS),,$(TOP_SWAP_COMMANDS))

# The slew split reads the swap's database, splits the nets still over the swap's threshold and routes only
# them, and writes the routed database that the final stage reads (slew_split.tcl).
TOP_SPLIT_DIR = $(TOP_RESULTS)/split
TOP_SPLIT_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pechora_mme/slew_split.tcl SPLIT_DIR=$(TOP_SPLIT_DIR) \
                SPLIT_SOURCE=$(TOP_RESULTS)/5_5_swap.odb

TOP_SPLIT_COMMANDS = rm -rf $(TOP_SPLIT_DIR) && \
  $(TOP_SPLIT_RUN) SPLIT_STEP=extract RUN_LOG_NAME_STEM=5_6_split_extract && \
  $(TOP_SPLIT_RUN) SPLIT_STEP=split SPLIT_SDC=$(TOP_RESULTS)/5_route.sdc SPLIT_OUT=$(TOP_RESULTS)/5_6_split.odb \
    RUN_LOG_NAME_STEM=5_6_split

top-split: top-swap
	$(call top_stage,split,$(TOP_SPLIT_INPUTS),,$(TOP_SPLIT_COMMANDS))

# The trim reads the split's database, mends the last hold and clock slew misses, routes only the nets that
# it changes, and writes the routed database that the final stage reads (trim.tcl).
TOP_TRIM_DIR = $(TOP_RESULTS)/trim
TOP_TRIM_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pechora_mme/trim.tcl TRIM_DIR=$(TOP_TRIM_DIR) \
               TRIM_SOURCE=$(TOP_RESULTS)/5_6_split.odb TRIM_SDC=$(CURDIR)/constraints/pechora_mme.sdc

TOP_TRIM_COMMANDS = rm -rf $(TOP_TRIM_DIR) && \
  $(TOP_TRIM_RUN) TRIM_STEP=extract RUN_LOG_NAME_STEM=5_7_trim_extract && \
  $(TOP_TRIM_RUN) TRIM_STEP=clocks RUN_LOG_NAME_STEM=5_7_trim_clocks \
    TRIM_TYPICAL_LIBS='$(TOP_TILE_VIEWS)/pechora_tile_tt.lib $(TOP_MEMORY_LIBS)' && \
  $(TOP_TRIM_RUN) TRIM_STEP=trim TRIM_OUT=$(TOP_RESULTS)/5_route.odb RUN_LOG_NAME_STEM=5_7_trim

top-trim: top-split
	$(call top_stage,trim,$(TOP_TRIM_INPUTS),,$(TOP_TRIM_COMMANDS))

top-final: top-trim
	$(call top_stage,final,$(TOP_FINAL_INPUTS),do-finish do-gds)

# VIEWS
# The hand-off views of the whole block, one openroad session per corner side by side, as for the tile. The
# TT view reads the tile's TT view, which no earlier stage reads.
TOP_VIEWS_DIR = $(TOP_WORK)/views
TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_SDC=$(CURDIR)/constraints/pechora_mme.sdc \
               VIEW_SOURCE=$(TOP_RESULTS)/6_final.odb VIEWS_DIR=$(TOP_VIEWS_DIR)
TOP_VIEW_INPUTS = $(TOP_STAMPS)/final flow/views.tcl constraints/pechora_mme.sdc $(TOP_TILE_VIEWS)/pechora_tile_tt.lib

top-views: top-final
	@mkdir -p $(TOP_STAMPS)
	@hash=$$(sha256sum $(TOP_VIEW_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(TOP_STAMPS)/views ] && [ "$$(cat $(TOP_STAMPS)/views)" = "$$hash" ]; then \
	  echo "top views: inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/views && \
	  { $(TOP_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=7_views_ss & slow=$$!; \
	    $(TOP_VIEW_RUN) VIEW_CORNER=typical RUN_LOG_NAME_STEM=7_views_tt \
	      VIEW_EXTRA_LIBS='$(TOP_TILE_VIEWS)/pechora_tile_tt.lib $(TOP_MEMORY_LIBS)' & typical=$$!; \
	    $(TOP_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=7_views_ff && wait $$slow && wait $$typical; } && \
	  cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_VIEWS_DIR)/ && \
	  cp constraints/pechora_mme.sdc $(TOP_VIEWS_DIR)/pechora_mme.sdc && \
	  echo $$hash > $(TOP_STAMPS)/views; \
	fi

TOP_IMAGE_COMMAND = QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_PLACED_ODB) TOP_IMAGE=$(TOP_WORK)/top_placed.png \
                    openroad -no_init -no_splash -threads 1 -exit flow/pechora_mme/top_image.tcl
