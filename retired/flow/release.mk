# Release base and the functional ECO of both outlines

# Release whose layouts the ECO starts from
# Its layouts are rebuilt from the files of its own commit, and each final
# DEF must equal the released one byte for byte.
RELEASE_NAME = 1.0
RELEASE_NEXT = 1.1
RELEASE_COMMIT = c069b8e36f36f1abb978558cab22426da130a12a
RELEASE_MD5_tical = 73408db4a34a1c6ae5a0a61bb24172e4
RELEASE_MD5_tical_narrow = 0bfd3c03395d558658b62da3daa2dc1c
RELEASE_ROOT = $(PROJECT_ROOT)/build/release
RELEASE_SOURCE = $(RELEASE_ROOT)/source
RELEASE_RESULTS = $(RELEASE_SOURCE)/build/flow/results/ihp-sg13g2/tical
RELEASE_LAYOUT_tical = $(RELEASE_RESULTS)/base_eco
RELEASE_LAYOUT_tical_narrow = $(RELEASE_RESULTS)/narrow_eco
RELEASE_SYNTH = $(RELEASE_SOURCE)/build/synth/tical.v
RELEASE_CHECKED = $(RELEASE_ROOT)/checked.md5

# Run the release's own make in a clean environment
# Nothing that this tree's make exports may reach the release's flow.
RELEASE_MAKE = cd $(RELEASE_SOURCE) && env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT=$(PDK_ROOT) \
               FLOW_HOME=$(FLOW_HOME) PYTHON_EXE="$$PYTHON_EXE" \
               $(MAKE) --no-print-directory -f flow/flow.mk FLOW_THREADS=8

.PHONY: release-base patch patch-netlist eco-frozen

$(RELEASE_CHECKED): $(call content_stamp,release,/dev/null,$(RELEASE_COMMIT) $(RELEASE_MD5_tical) $(RELEASE_MD5_tical_narrow))
	rm -rf $(RELEASE_ROOT)
	mkdir -p $(RELEASE_SOURCE)
	git -C $(PROJECT_ROOT) archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SOURCE)
	@echo "release: building the layouts of $(RELEASE_COMMIT) in $(RELEASE_SOURCE)"
	$(RELEASE_MAKE) eco OUTLINE=tical > $(RELEASE_ROOT)/tical.log 2>&1 \
	    || { tail -30 $(RELEASE_ROOT)/tical.log; exit 1; }
	$(RELEASE_MAKE) eco OUTLINE=tical_narrow > $(RELEASE_ROOT)/tical_narrow.log 2>&1 \
	    || { tail -30 $(RELEASE_ROOT)/tical_narrow.log; exit 1; }
	@for outline in tical:$(RELEASE_MD5_tical):$(RELEASE_LAYOUT_tical) \
	                tical_narrow:$(RELEASE_MD5_tical_narrow):$(RELEASE_LAYOUT_tical_narrow); do \
	    name=$${outline%%:*}; rest=$${outline#*:}; expected=$${rest%%:*}; layout=$${rest#*:}; \
	    found=$$(md5sum < $$layout/6_final.def | cut -c1-32); \
	    if [ "$$found" != "$$expected" ]; then \
	        echo "release: FAIL $$name final DEF has MD5 $$found, the release has $$expected"; exit 1; fi; \
	    echo "release: $$name final DEF equals the release (MD5 $$found)"; \
	done
	md5sum $(RELEASE_LAYOUT_tical)/6_final.def $(RELEASE_LAYOUT_tical_narrow)/6_final.def > $@

release-base: $(RELEASE_CHECKED)

# Apply the RTL patch of the ECO to a copy of the release's RTL
# Release 1.2 kept this RTL, and release 1.3 patches a copy of it again,
# which must then equal the tree's rtl/.
ECO_ROOT = $(PROJECT_ROOT)/build/eco
ECO_SOURCE = $(ECO_ROOT)/source
ECO_PATCHES = $(PROJECT_ROOT)/eco/window_overrun.patch
ECO_SYNTH_DIR = $(ECO_ROOT)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/tical.v

$(ECO_SOURCE)/patched: $(RELEASE_CHECKED) $(call content_stamp,eco_patches,$(ECO_PATCHES))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(RELEASE_SOURCE)/rtl $(ECO_SOURCE)/rtl
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$(basename $$patch)"; \
	    patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL with the release's settings
# The synthesis rule of the flow makes the netlist in a make of its own.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk $(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_STAMP=eco_synth RTL_FILES="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))"
endif

# List the registers whose next state changed and take their cones
$(ECO_ROOT)/changed_points.txt: $(RELEASE_CHECKED) $(ECO_NETLIST)
	cd $(PROJECT_ROOT) && SLOW_STDCELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SRAM_SLOW_LIBS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	EQUIV_THREADS=$(FLOW_THREADS) $(CHANGED_POINTS_CMD) $(ECO_ROOT)/points $(RELEASE_SYNTH) $(ECO_NETLIST) $@

$(ECO_ROOT)/patch.tcl: $(ECO_ROOT)/changed_points.txt $(call content_stamp,eco_patch_script,$(PROJECT_ROOT)/scripts/eco_patch.py)
	cd $(PROJECT_ROOT) && python3 scripts/eco_patch.py --old $(RELEASE_SYNTH) --new $(ECO_NETLIST) \
	    --liberty $(SLOW_LIBS) --changed $< --prefix eco11 --tcl $@ --report $(ECO_ROOT)/patch.json

patch-netlist: $(ECO_ROOT)/patch.tcl

# Patch the released layout of the outline
# The ECO works in a flow variant of its own on a copy of the released final
# database, and the flow then reports and merges the GDS of that variant.
PATCH_VARIANT = $(if $(filter tical_narrow,$(OUTLINE)),narrow,base)_patch
PATCH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/$(PATCH_VARIANT)
PATCH_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tical/$(PATCH_VARIANT)
RELEASE_LAYOUT = $(RELEASE_LAYOUT_$(OUTLINE))

# Hold margin of the ECO's repair
export ECO_HOLD_MARGIN = 0.03

$(PATCH_RESULTS)/6_1_fill.odb: $(ECO_ROOT)/patch.tcl $(call content_stamp,patch_$(OUTLINE),$(FLOW_DIR)/functional_eco.tcl)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk flow-clean OUTLINE=$(OUTLINE) FLOW_VARIANT=$(PATCH_VARIANT)
	mkdir -p $(PATCH_RESULTS) $(PATCH_LOGS)
	cp $(RELEASE_LAYOUT)/6_final.odb $(PATCH_RESULTS)/eco_start.odb
	cp $(RELEASE_LAYOUT)/6_final.sdc $(PATCH_RESULTS)/eco_start.sdc
	cp $(RELEASE_LAYOUT)/6_final.sdc $(PATCH_RESULTS)/5_route.sdc
	cp $(RELEASE_LAYOUT)/6_final.sdc $(PATCH_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/functional_eco.tcl \
	    RUN_LOG_NAME_STEM=functional_eco ECO_PATCH=$(ECO_ROOT)/patch.tcl
	test -s $@

patch: $(PATCH_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk eco-frozen OUTLINE=$(OUTLINE)

# Write the frozen table of release 1.1's sign-off from the ECO's report
# Release 1.2 signs off the spare-cell layout, so this table is no longer
# included and is kept in the build for the record.
ECO_FROZEN ?= $(ECO_ROOT)/$(OUTLINE).frozen.toml
eco-frozen:
	cd $(PROJECT_ROOT) && python3 scripts/eco_frozen.py --report $(PATCH_RESULTS)/functional_eco.txt \
	    --patch $(ECO_ROOT)/patch.json --outline $(OUTLINE) \
	    --start $(patsubst $(PROJECT_ROOT)/%,%,$(RELEASE_LAYOUT))/6_final.def \
	    --release $(RELEASE_NAME) --release-next $(RELEASE_NEXT) --output $(ECO_FROZEN)
