# ECO 1, the LATE_P counters, on the released top (included by the Makefile)
#
# The stage reads the released top's final database and the partition's views
# in BUILD as they stand and has no rule to remake them: their stamps name the
# BUILD that made them, so under another BUILD make would start the release
# again. Build them first with make mce_top-final mce_site-views.

ECO1 = $(BUILD)/eco1
ECO1_TOP = $(BUILD)/mce_top_eco1
FLOW_CORES_eco1 = 6
eco1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/eco1/$(1).mk \
	WORK_HOME=$(abspath $(2)) \
	SITE_VIEWS=$(call work,mce_site) \
	ECO1_SOURCES=$(abspath $(ECO1)) \
	NUM_CORES=$(FLOW_CORES_eco1)
eco1_results = $(abspath $(ECO1_TOP))/results/asap7/mce_top/base
eco1_logs = $(abspath $(ECO1_TOP))/logs/asap7/mce_top/base
eco1_reports = $(abspath $(ECO1_TOP))/reports/asap7/mce_top/base

# eco1-sources         patched copies of rtl/, tb/ and model/ in build/eco1
# eco1-synth           late_counts alone, and the patched top (files.synth)
# mce_top_eco1-eco     the ECO sessions on the released top (5_eco.odb)
# mce_top_eco1-final   extraction, netlist, SPEF and GDS of the ECO'd top
# mce_top_eco1-signoff sign-off of the ECO'd top, SIGNOFF_FLAGS as for a level
.PHONY: eco1-sources eco1-synth mce_top_eco1-eco mce_top_eco1-final mce_top_eco1-signoff
eco1-sources: $(ECO1)/sources.done
eco1-synth: $(ECO1)/late_counts.v $(ECO1_TOP)/1_synth.v
mce_top_eco1-eco: $(ECO1_TOP)/5_eco.odb
mce_top_eco1-final: $(ECO1_TOP)/6_final.gds

STAMP_INPUTS_eco1.sources = $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv model/*.py)) eco/eco1/rtl.patch \
	$(wildcard eco/eco1/tb.patch)
STAMP_INPUTS_eco1.synth = $(STAMP_INPUTS_mce_top.synth) flow/eco1/late_counts.mk flow/eco1/late_counts.sdc \
	flow/eco1/mce_top.mk
STAMP_INPUTS_eco1.eco = flow/mce_top/backend.mk flow/scripts/eco_load.tcl flow/scripts/scan_stitch.tcl \
	$(sort $(wildcard flow/scripts/eco1_*.tcl))
STAMP_INPUTS_eco1.final = flow/mce_top/backend.mk flow/scripts/final_pre_report.tcl flow/scripts/final_corners.tcl

# patched sources
# The patches name their files from the project root, so they apply to the
# folder that holds the copies. The bench's patch also changes the case
# generator in model/.
$(ECO1)/sources.done: $(STAMPS)/eco1.sources.md5
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model
	mkdir -p $(ECO1)
	cp -r rtl tb model $(ECO1)/
	patch -p1 -d $(ECO1) < eco/eco1/rtl.patch
	$(if $(wildcard eco/eco1/tb.patch),patch -p1 -d $(ECO1) < eco/eco1/tb.patch)
	touch $@

# synthesis
# The module and the patched top each run the top's synthesis, with the
# Makefile's list of cells barred there. The module has no scan_en port and
# gets its scan flops in the ECO, so only the top runs the scan swap.
$(ECO1)/late_counts.v: $(ECO1)/sources.done $(STAMPS)/eco1.synth.md5
	$(call eco1_orfs,late_counts,$(ECO1)/late_counts) clean_synth
	$(call eco1_orfs,late_counts,$(ECO1)/late_counts) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(abspath $(ECO1))/late_counts/results/asap7/late_counts/base/1_synth.odb $(ECO1)/late_counts.odb
	cp $(abspath $(ECO1))/late_counts/results/asap7/late_counts/base/1_2_yosys.v $@

$(ECO1_TOP)/1_synth.v: $(ECO1)/sources.done $(STAMPS)/eco1.synth.md5
	$(call eco1_orfs,mce_top,$(ECO1_TOP)) clean_synth
	$(call eco1_orfs,mce_top,$(ECO1_TOP)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	SCAN_ODB=$(eco1_results)/1_synth.odb openroad -exit -no_splash -threads $(FLOW_CORES_eco1) \
		flow/scripts/scan_replace.tcl > $(ECO1_TOP)/scan_replace.log 2>&1 \
		|| { tail -20 $(ECO1_TOP)/scan_replace.log; exit 1; }
	tail -1 $(ECO1_TOP)/scan_replace.log
	cp $(eco1_results)/1_2_yosys.v $@

# the ECO stage
# Four sessions in the ECO's own ORFS folder: the module into the released
# final database with its placement, repair and an equivalence check of our
# own (eco1_insert.tcl), hold in scan shift (eco1_shift.tcl), fill and the
# incremental global route (eco1_global_route.tcl), and detailed routing of
# the new and changed nets only (eco1_route.tcl).
eco1_session = $(call eco1_orfs,mce_top,$(ECO1_TOP)) DONT_USE_CELLS="$(DONT_USE)" \
	ECO_SOURCE=$(abspath $(BUILD)/mce_top/6_final.odb) ECO1_SPEF=$(abspath $(BUILD)/mce_top/6_final.spef) \
	ECO1_MODULE=$(abspath $(ECO1)/late_counts.odb) ECO1_GOLD=$(abspath $(ECO1_TOP)/1_synth.v) \
	ECO1_BASE=$(abspath $(BUILD)/mce_top/6_final.v) RUN_LOG_NAME_STEM=5_5_eco1_$(1) \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_$(1).tcl

$(ECO1_TOP)/5_eco.odb: $(BUILD)/mce_top/6_final.odb $(ECO1)/late_counts.v $(ECO1_TOP)/1_synth.v $(STAMPS)/eco1.eco.md5
	for session in insert shift global_route route; do \
		$(call eco1_session,$$session) > /dev/null || { tail -20 $(eco1_logs)/5_5_eco1_$$session.log; exit 1; }; \
	done
	grep -h '^eco1' $(addprefix $(eco1_logs)/5_5_eco1_,insert.log shift.log global_route.log route.log)
	cp $(eco1_reports)/5_5_eco1_scan_chains.rpt $(ECO1_TOP)/scan_chains.rpt
	cp $(eco1_results)/5_5_eco1.odb $@

# final stage, as the release's, with the ECO's database in 5_route.odb's place
$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/5_eco.odb $(STAMPS)/eco1.final.md5
	cp $(ECO1_TOP)/5_eco.odb $(eco1_results)/5_route.odb
	cp $(BUILD)/mce_top/6_final.sdc $(eco1_results)/5_route.sdc
	$(call eco1_orfs,mce_top,$(ECO1_TOP)) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds
	for file in 6_final.odb 6_final.sdc 6_final.v 6_final.spef; do \
		cp $(eco1_results)/$$file $(ECO1_TOP)/ || exit 1; \
	done
	cp $(eco1_reports)/6_final_corners.rpt $(ECO1_TOP)/
	cp $(eco1_results)/6_final.gds $@

# sign-off
# As for a level, the configuration and its design JSON get a copy with this
# build's paths. SIGNOFF_FLAGS=--only frozen,goals,equiv runs the ECO's own
# checks.
$(ECO1_TOP)/mce_top_eco1.json: eco/eco1/design.json $(ECO1)/sources.done
	sed -e 's|"build/|"$(BUILD)/|g' $< > $@

mce_top_eco1-signoff: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/mce_top_eco1.json
	sed -e 's|"build/|"$(BUILD)/|g' -e 's|"eco/eco1/design.json"|"$(ECO1_TOP)/mce_top_eco1.json"|' \
		-e '/mce_site_slow.lib/a report = "$(BUILD)/signoff/mce_site/report.json"' \
		signoff/mce_top_eco1.toml > $(BUILD)/mce_top_eco1.toml
	signoff run $(BUILD)/mce_top_eco1.toml -j $(NUM_CORES) --out $(BUILD)/signoff/mce_top_eco1 $(SIGNOFF_FLAGS)
