# ECO 1, the LATE_P counters, on the released top (included by the Makefile)
#
# The stage reads the released top's final database and the partition's
# views from this build, so make builds release 1.0.1 first where they are
# missing or out of date.

ECO1 = $(BUILD)/eco1
ECO1_TOP = $(BUILD)/mce_top_eco1
FLOW_CORES_eco1 = 6
eco1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/eco1/$(1).mk \
	WORK_HOME=$(abspath $(2)) \
	SITE_VIEWS=$(abspath $(TOP_SITE_VIEWS)) \
	ECO1_SOURCES=$(abspath $(ECO1)) \
	NUM_CORES=$(FLOW_CORES_eco1)
eco1_results = $(abspath $(ECO1_TOP))/results/asap7/mce_top/base
eco1_logs = $(abspath $(ECO1_TOP))/logs/asap7/mce_top/base
eco1_reports = $(abspath $(ECO1_TOP))/reports/asap7/mce_top/base

# eco1-sources         patched copies of rtl/, tb/ and model/ in build/eco1
# eco1-synth           late_counts alone, and the patched top (files.synth)
# mce_top_eco1-eco     the ECO sessions on the released top (5_eco.odb)
# mce_top_eco1-final   extraction, netlist, SPEF and GDS of the ECO'd top
# mce_top_eco1-views   the ECO'd top's abstract, Liberty and hand-off SDC
# mce_top_eco1-signoff sign-off of the ECO'd top, SIGNOFF_FLAGS as for a level
# eco1-checks          the project's own checks on the ECO'd top
.PHONY: eco1-sources eco1-synth mce_top_eco1-eco mce_top_eco1-final mce_top_eco1-views mce_top_eco1-signoff
.PHONY: eco1-checks eco1-reports eco1-xcheck eco1-scan-sim eco1-lockstep
eco1-sources: $(ECO1)/sources.done
eco1-synth: $(ECO1)/late_counts.v $(ECO1_TOP)/1_synth.v
mce_top_eco1-eco: $(ECO1_TOP)/5_eco.odb
mce_top_eco1-final: $(ECO1_TOP)/6_final.gds
mce_top_eco1-views: $(ECO1_TOP)/views.done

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

$(ECO1_TOP)/5_eco.odb: $(BUILD)/mce_top/6_final.gds $(BUILD)/mce_site/views.done $(ECO1)/late_counts.v $(ECO1_TOP)/1_synth.v $(STAMPS)/eco1.eco.md5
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

# views of the ECO'd top
# Written as the released top's are, under the same names in the ECO's
# folder, since the cell is still mce_top. make abstracts commits them in
# views/eco1.
STAMP_INPUTS_eco1.views = $(STAMP_INPUTS_mce_top.views)
eco1_view_note = Generated by flow/scripts/write_views.tcl (make mce_top_eco1-views) from the ECO'd mce_top
$(ECO1_TOP)/views.done: $(ECO1_TOP)/6_final.gds $(STAMPS)/eco1.views.md5
	for corner in slow typical fast; do \
		rm -f $(eco1_results)/mce_top_$$corner.lib; \
		$(call eco1_orfs,mce_top,$(ECO1_TOP)) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner \
			RUN_LOG_NAME_STEM=views_$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl; \
		{ echo "/* $(eco1_view_note), $$corner corner */"; \
			cat $(eco1_results)/mce_top_$$corner.lib; } > $(ECO1_TOP)/mce_top_$$corner.lib || exit 1; \
	done
	{ echo "# $(eco1_view_note)"; cat $(eco1_results)/mce_top.lef; } > $(ECO1_TOP)/mce_top.lef
	for mode in func shift; do for corner in slow typical fast; do \
		rm -f $(eco1_results)/mce_top.$${mode}.$${corner}.sdc; \
		$(call eco1_orfs,mce_top,$(ECO1_TOP)) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner MODE=$$mode \
			RUN_LOG_NAME_STEM=handoff_$${mode}_$${corner} run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_sdc.tcl \
			> /dev/null || exit 1; \
		cp $(eco1_results)/mce_top.$${mode}.$${corner}.sdc $(ECO1_TOP)/ || exit 1; \
	done; done
	touch $@

# The ECO'd top's views into a folder, with its layout views as well where a
# name for them is given: (folder, name)
eco1_views = mkdir -p $(1) && cp $(ECO1_TOP)/mce_top.lef $(ECO1_TOP)/mce_top_*.lib $(ECO1_TOP)/mce_top.*.sdc $(1)/ \
	$(if $(2),&& cp $(ECO1_TOP)/6_final.gds $(2).gds && cp $(ECO1_TOP)/6_final.v $(2).v \
	&& cp $(ECO1_TOP)/6_final.spef $(2).spef)

# sign-off
# As for a level, the configuration and its design JSON get a copy with this
# build's paths. SIGNOFF_FLAGS=--only frozen,goals,equiv runs the ECO's own
# checks.
$(ECO1_TOP)/mce_top_eco1.json: eco/eco1/design.json $(ECO1)/sources.done
	sed -e 's|"build/|"$(BUILD)/|g' $< > $@

mce_top_eco1-signoff: $(ECO1_TOP)/views.done $(ECO1_TOP)/mce_top_eco1.json
	sed -e 's|"build/|"$(BUILD)/|g' -e 's|"eco/eco1/design.json"|"$(ECO1_TOP)/mce_top_eco1.json"|' \
		-e '/mce_site_slow.lib/a report = "$(BUILD)/signoff/mce_site/report.json"' \
		signoff/mce_top_eco1.toml > $(BUILD)/mce_top_eco1.toml
	signoff run $(BUILD)/mce_top_eco1.toml -j $(NUM_CORES) --out $(BUILD)/signoff/mce_top_eco1 $(SIGNOFF_FLAGS)

# own checks
# The reports run in full with the ECO'd top in the released top's place, and
# the four-state check and the lockstep run read the patched RTL and bench
# through the ECO's design JSON.
ECO1_CHECKS = eco1-reports eco1-xcheck eco1-scan-sim eco1-lockstep
eco1-checks:
	status=0; \
	for target in $(ECO1_CHECKS); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

eco1-reports: $(ECO1_TOP)/6_final.gds $(BUILD)/mce_site/6_final.gds
	BUILD=$(BUILD) TOP=$(ECO1_TOP) REPORTS=$(BUILD)/reports_eco1 THREADS=$(NUM_CORES) PYTHON=$(PYTHON) \
		scripts/final_reports.sh

eco1-xcheck: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/mce_top_eco1.json
	XCHECK_WORK=$(BUILD)/xcheck/eco1 scripts/xcheck.sh --design $(ECO1_TOP)/mce_top_eco1.json \
		--netlist $(ECO1_TOP)/6_final.v --netlist $(BUILD)/mce_site/6_final.v
	XCHECK_WORK=$(BUILD)/xcheck/eco1_selftest scripts/xcheck.sh --selftest --design $(ECO1_TOP)/mce_top_eco1.json \
		--netlist $(ECO1_TOP)/6_final.v --netlist $(BUILD)/mce_site/6_final.v

eco1-scan-sim: $(ECO1_TOP)/6_final.gds
	SCAN_WORK=$(BUILD)/scan_sim/eco1 scripts/scan_shift_sim.sh $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/scan_chains.rpt \
		$(BUILD)/mce_site/6_final.odb $(BUILD)/mce_site/scan_chains.rpt

eco1-lockstep: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/mce_top_eco1.json
	LOCKSTEP_WORK=$(BUILD)/lockstep_eco1 scripts/lockstep.sh --design $(ECO1_TOP)/mce_top_eco1.json \
		--top $(ECO1_TOP)/6_final.v --site $(BUILD)/mce_site/6_final.v --jobs $(NUM_CORES)

# hand-off check of the ECO'd top: its hand-off views with the partition's,
# timed alone in every mode and corner and compared with the ECO's sign-off
.PHONY: eco1-handoff-check
ECO1_HANDOFF = $(HANDOFF_CHECK)/eco1
eco1-handoff-check: views
	rm -rf $(ECO1_HANDOFF)
	mkdir -p $(ECO1_HANDOFF)/views
	for file in $(VIEWS)/eco1/* $(VIEWS)/mce_site_*.lib; do ln -sf $$(readlink -f $$file) $(ECO1_HANDOFF)/views/; done
	for mode in func shift; do for corner in slow typical fast; do echo $$mode $$corner; done; done \
		| xargs -P $(NUM_CORES) -L 1 sh -c 'LEVEL=mce_top MODE=$$0 CORNER=$$1 VIEWS=$(ECO1_HANDOFF)/views \
		FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads 1 scripts/handoff_timing.tcl \
		> $(ECO1_HANDOFF)/$$0.$$1.log 2>&1'
	! grep -h 'handoff_timing: ERROR' $(ECO1_HANDOFF)/*.log
	cat $(ECO1_HANDOFF)/*.log | grep '^handoff_timing:' > $(ECO1_HANDOFF)/timing.txt
	$(PYTHON) scripts/handoff_compare.py $(ECO1_HANDOFF)/timing.txt \
		mce_top=$(BUILD)/signoff/mce_top_eco1/report.json > $(ECO1_HANDOFF)/compare.txt \
		|| { cat $(ECO1_HANDOFF)/compare.txt; exit 1; }
	tail -n 1 $(ECO1_HANDOFF)/compare.txt
