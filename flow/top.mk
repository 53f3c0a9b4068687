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

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           NUM_CORES=$(TOP_CORES) TILE_VIEWS=$(TOP_TILE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# INPUTS BY STAGE
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_TILE_FILES = $(TOP_TILE_VIEWS)/pechora_tile.lef $(TOP_TILE_VIEWS)/pechora_tile_ss.lib \
                 $(TOP_TILE_VIEWS)/pechora_tile_ff.lib
TOP_MEMORY_FILES = $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_PLATFORM)/lef/fakeram_256x64.lef \
                   $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib
TOP_SYNTH_INPUTS = rtl/pechora_pkg.sv rtl/clock_gate.sv rtl/regfile_128x64.sv rtl/ram_256x64.sv \
                   $(sort $(wildcard rtl/mme_*.sv)) rtl/pechora_mme.sv constraints/pechora_mme.sdc \
                   flow/pechora_mme/config.mk $(TOP_TILE_FILES) $(TOP_MEMORY_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth flow/pechora_mme/geometry.tcl flow/pechora_mme/die_area.tcl \
                       flow/pechora_mme/macros.tcl flow/pechora_mme/pins.tcl flow/pechora_mme/pin_order.txt \
                       flow/pechora_mme/pdn.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan flow/pechora_mme/resize_pre.tcl flow/pechora_mme/resize_post.tcl \
                   flow/pechora_mme/place_repair.tcl flow/pechora_mme/place_checks.tcl \
                   flow/pechora_mme/top_image.tcl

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
	  $(TOP_ORFS) $(3) && $(if $(4),$(4) &&) echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top-synth top-floorplan top-place

top-synth:
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),do-place,$(TOP_IMAGE_COMMAND))

TOP_IMAGE_COMMAND = QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_PLACED_ODB) TOP_IMAGE=$(TOP_WORK)/top_placed.png \
                    openroad -no_init -no_splash -threads 1 -exit flow/pechora_mme/top_image.tcl
