BUILD ?= build
FLOW_THREADS ?= 4
FLOW_VTS ?= L
OPENROAD ?= openroad
YOSYS ?= yosys

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# kit views
cell_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# the SDC drives every input from BUFx2_ASAP7_75t_R, so the RVT buffers are
# read for that alone and kept out of the design
driver_lib = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

export FLOW_HOME
export FLOW_THREADS
export FLOW_VTS
export LIBS_SS = $(call driver_lib,SS) $(call cell_libs,SS,$(FLOW_VTS))
export LIBS_FF = $(call driver_lib,FF) $(call cell_libs,FF,$(FLOW_VTS))
export LIBS_TT = $(call driver_lib,TT) $(call cell_libs,TT,$(FLOW_VTS))

# placement and repair may also swap to SLVT on critical paths
REPAIR_VTS ?= SL
export REPAIR_VTS
export REPAIR_LIBS_SS = $(call cell_libs,SS,$(REPAIR_VTS))
export REPAIR_LIBS_FF = $(call cell_libs,FF,$(REPAIR_VTS))
export REPAIR_LIBS_TT = $(call cell_libs,TT,$(REPAIR_VTS))

# synthesis settings
export SYNTH_LIBS = $(call cell_libs,SS,$(FLOW_VTS))
export SYNTH_SEQ_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export CLOCK_PERIOD = 941
export ABC_DRIVER = BUFx2_ASAP7_75t_L
export ABC_LOAD = 3.898
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export PASS_BUFFER = BUFx2_ASAP7_75t_L A Y

RTL_bank_tile = $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv))
RTL_range_xform = $(sort $(wildcard rtl/common/*.sv rtl/xform/*.sv))
RTL_goldfinch = $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/xform/*.sv rtl/top/*.sv))
MACROS_bank_tile = fakeram_256x64
MACROS_range_xform = fakeregfile_64x64 fakeregfile_32x46
MACROS_goldfinch = fakeregfile_64x64
BLACKBOXES_goldfinch = bank_tile range_xform
# the partitions' macros are read only so that their RTL, kept as black boxes, elaborates
SYNTH_MACROS_goldfinch = fakeram_256x64 fakeregfile_32x46
PARTITIONS_goldfinch = bank_tile range_xform
# units inlined into their parents before synthesis, so that ports tied to
# constants are propagated rather than kept as tie cells: the FFT stages'
# output rounding has its enable tied high, and as a unit of its own its tie
# cell drove 96 loads in the tile and 1,321 pins over the slew limit in the
# transform
INLINE_bank_tile = fft_round*
INLINE_range_xform = fft_round*

FLOW_BLOCKS = bank_tile range_xform goldfinch
FLOW_COMMON = flow/common.tcl

.PHONY: FORCE flow-ci

# stage keys
# A key holds a hash of everything that a stage reads and is rewritten only
# when that hash changes, so a stage reruns after a change of content and
# never after a bare touch.
define stage_key
$(BUILD)/$(1)/$(2).key: FORCE $(4)
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(3)'; cat $(4) /dev/null; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define block_flow
$(eval B := $(BUILD)/$(1))
$(eval MACRO_LIBS_$(1) := $(foreach m,$(MACROS_$(1)) $(SYNTH_MACROS_$(1)),$(LIB_DIR)/$(m).lib))
$(eval RUN_$(1) := DESIGN=$(1) OUT_DIR=$(B) MACROS="$(MACROS_$(1))" PARTITIONS="$(PARTITIONS_$(1))")
$(eval PARTITION_VIEWS_$(1) := $(foreach p,$(PARTITIONS_$(1)),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_SS.lib))

$(call stage_key,$(1),synth,$(LIBS_SS) $(DONT_USE) $(CLOCK_PERIOD) $(BLACKBOXES_$(1)) $(INLINE_$(1)) $(RTL_$(1)),$(RTL_$(1)) flow/synth.tcl)
$(B)/synth.v: $(B)/synth.key
	DESIGN=$(1) OUT_DIR=$(B) RTL_FILES="$(RTL_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" INLINE_MODULES="$(INLINE_$(1))" $(YOSYS) -q -l $(B)/synth.log -c flow/synth.tcl

$(call stage_key,$(1),floorplan,$(1),$(B)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc $(PARTITION_VIEWS_$(1)))
$(B)/floorplan.odb: $(B)/floorplan.key
	$(RUN_$(1)) $(OPENROAD) -exit -no_init -log $(B)/floorplan.log flow/floorplan.tcl

$(call stage_key,$(1),pdn,$(1),$(B)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl flow/partition_grid.tcl $(wildcard flow/$(1)/grid.tcl))
$(B)/pdn.odb: $(B)/pdn.key
	$(RUN_$(1)) $(OPENROAD) -exit -no_init -log $(B)/pdn.log flow/pdn.tcl

$(call stage_key,$(1),global_place,$(1),$(B)/pdn.odb $(FLOW_COMMON) flow/global_place.tcl)
$(B)/global_place.odb: $(B)/global_place.key
	$(RUN_$(1)) $(OPENROAD) -exit -no_init -log $(B)/global_place.log flow/global_place.tcl

$(call stage_key,$(1),place,$(1),$(B)/global_place.odb $(FLOW_COMMON) flow/place.tcl)
$(B)/placed.odb: $(B)/place.key
	$(RUN_$(1)) $(OPENROAD) -exit -no_init -log $(B)/place.log flow/place.tcl

$(call stage_key,$(1),abstract,$(1),$(B)/placed.odb $(FLOW_COMMON) flow/abstract.tcl constraints/$(1).func.sdc)
$(B)/$(1).lef $(B)/$(1)_SS.lib &: $(B)/abstract.key
	$(RUN_$(1)) CORNER=SS $(OPENROAD) -exit -no_init -log $(B)/abstract_SS.log flow/abstract.tcl
$(B)/$(1)_FF.lib: $(B)/abstract.key $(B)/$(1).lef
	$(RUN_$(1)) CORNER=FF $(OPENROAD) -exit -no_init -log $(B)/abstract_FF.log flow/abstract.tcl
$(B)/$(1)_TT.lib: $(B)/abstract.key $(B)/$(1).lef
	$(RUN_$(1)) CORNER=TT $(OPENROAD) -exit -no_init -log $(B)/abstract_TT.log flow/abstract.tcl

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-place-$(1) place-$(1) abstract-$(1) check-$(1) early-$(1) image-$(1)
synth-$(1): $(B)/synth.v
floorplan-$(1): $(B)/floorplan.odb
pdn-$(1): $(B)/pdn.odb
global-place-$(1): $(B)/global_place.odb
place-$(1): $(B)/placed.odb
abstract-$(1): $(B)/$(1).lef $(B)/$(1)_SS.lib $(B)/$(1)_FF.lib $(B)/$(1)_TT.lib

check-$(1): $(B)/placed.odb
	$(RUN_$(1)) DATABASE=$(B)/placed.odb $(OPENROAD) -exit -no_init -log $(B)/check_floorplan.log scripts/check_floorplan.tcl

early-$(1): $(B)/placed.odb
	signoff run signoff/$(1).toml --early $(B)/placed.odb --out $(BUILD)/signoff-early/$(1)

image-$(1): $(B)/placed.odb
	$(RUN_$(1)) DATABASE=$(B)/placed.odb IMAGE=$(B)/$(1)_placed.png \
	IMAGE_LABEL="$(1) placed at $$$$(git rev-parse --short HEAD)" \
	QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init flow/image.tcl
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_flow,$(block))))

# the top reads the partitions through their abstracts
$(BUILD)/goldfinch/floorplan.key: $(foreach p,$(PARTITIONS_goldfinch),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_SS.lib)

# the top's sign-off reads every corner of the partition views
early-goldfinch: $(foreach p,$(PARTITIONS_goldfinch),abstract-$(p))

# ci: the tile through global placement, then the floorplan and scan check
flow-ci: $(BUILD)/bank_tile/global_place.odb
	$(RUN_bank_tile) DATABASE=$(BUILD)/bank_tile/global_place.odb $(OPENROAD) -exit -no_init \
		-log $(BUILD)/bank_tile/check_floorplan.log scripts/check_floorplan.tcl
