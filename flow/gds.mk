# GDS of the routed chip: stream, seal ring and fill
# Included after flow/flow.mk, which sets FLOW_RESULTS and FLOW_VARIANT.

GDS_STAGE ?= 6_final
GDS_ODB ?= $(FLOW_RESULTS)/$(GDS_STAGE).odb
GDS_RESULTS ?= $(FLOW_RESULTS)
GDS_WORK = $(CURDIR)/build/gds/$(FLOW_VARIANT)
GDS_THREADS ?= 2
GDS_KIT = $(PDK_ROOT)/ihp-sg13g2
GDS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Views: the platform's LEFs, as the database was built with them, and the
# kit's layouts. The bond pad's layout comes with the platform.
GDS_LEFS = $(GDS_PLATFORM)/lef/sg13g2_tech.lef $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(GDS_PLATFORM)/lef/sg13g2_io.lef $(GDS_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach m,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/lef/$(m).lef)
GDS_LAYOUTS = $(GDS_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(GDS_KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(GDS_PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach m,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/gds/$(m).gds)

# Cells closed to fill on every layer, and macros closed on their own layers
GDS_CLOSED_CELLS = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*
GDS_MACRO_CELLS = RM_IHPSG13_*

GDS_DEF = $(GDS_WORK)/$(GDS_STAGE).def
GDS_STREAM = $(GDS_WORK)/$(GDS_STAGE)_stream.gds
GDS_RING = $(GDS_WORK)/$(GDS_STAGE)_ring.gds
GDS_SEALED = $(GDS_WORK)/$(GDS_STAGE)_sealed.gds
GDS_FINAL = $(GDS_RESULTS)/$(GDS_STAGE).gds

.PHONY: flow-gds gds-force
flow-gds: $(GDS_FINAL)

# Content stamp of the scripts, rewritten only when they change, so that a
# fresh checkout over a kept build folder does not stream again
GDS_SCRIPTS = flow/gds.mk flow/stream.tcl flow/stream.py flow/seal_ring.py flow/fill.py
GDS_STAMP = $(GDS_WORK)/scripts.sha256

$(GDS_STAMP): gds-force
	@mkdir -p $(GDS_WORK)
	@cat $(GDS_SCRIPTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

gds-force:

# DEF, via count, obstructions and row grid of the database
$(GDS_DEF): $(GDS_ODB) $(GDS_STAMP)
	set -o pipefail; GDS_ODB=$< GDS_DEF=$@ openroad -no_init -exit -threads $(GDS_THREADS) \
	  flow/stream.tcl 2>&1 | tee $(GDS_WORK)/$(GDS_STAGE)_def.log

# Stream with the cells' layouts
$(GDS_STREAM): $(GDS_DEF) $(GDS_LEFS) $(GDS_LAYOUTS)
	set -o pipefail; klayout -b -r flow/stream.py -rd tech_file=$(GDS_PLATFORM)/sg13g2.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd map_file=$(GDS_PLATFORM)/sg13g2.map \
	  -rd def_file=$< -rd via_file=$<.vias -rd gds_files="$(GDS_LAYOUTS)" \
	  -rd top=lamphun -rd output=$@ 2>&1 | tee $(GDS_WORK)/$(GDS_STAGE)_stream.log

# The kit's seal ring over the whole die
$(GDS_RING): $(GDS_DEF)
	set -o pipefail; set -- $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$3 / unit, $$4 / unit, \
	  ($$7 - $$3) / unit, ($$8 - $$4) / unit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT)/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(GDS_KIT)/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd offset_x=$$1 -rd offset_y=$$2 -rd width=$$3 -rd height=$$4 -rd output=$@ \
	  2>&1 | tee $(GDS_WORK)/$(GDS_STAGE)_ring.log
	test -s $@

$(GDS_SEALED): $(GDS_STREAM) $(GDS_RING)
	set -o pipefail; klayout -b -r flow/seal_ring.py -rd input=$< -rd ring=$(GDS_RING) \
	  -rd top=lamphun -rd output=$@ 2>&1 | tee $(GDS_WORK)/$(GDS_STAGE)_sealed.log

# Fill and the density table
$(GDS_FINAL): $(GDS_SEALED)
	mkdir -p $(GDS_RESULTS)
	set -o pipefail; klayout -b -r flow/fill.py -rd input=$< -rd nofill=$(GDS_DEF).nofill \
	  -rd rows=$(GDS_DEF).rows -rd closed_cells="$(GDS_CLOSED_CELLS)" -rd macro_cells="$(GDS_MACRO_CELLS)" \
	  -rd top=lamphun -rd threads=$(GDS_THREADS) -rd output=$@ \
	  -rd report=$(GDS_WORK)/$(GDS_STAGE)_density.txt 2>&1 | tee $(GDS_WORK)/$(GDS_STAGE)_fill.log
