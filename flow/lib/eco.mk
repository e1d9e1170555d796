# ECO STAGE
# A level's eco variant starts from a copy of its base variant's routed
# database. flow/lib/eco.tcl repairs slew and capacitance, then setup, then
# the hold endpoints under ECO_HOLD_MARGIN (ps, 12 unless given) at any
# corner, routes the changed nets again and times the result, in up to
# ECO_ROUNDS rounds (3 unless given). A level's ECO_CLOCK_TCL adds its own
# clock figures and edits (the top's port register window). Of the rounds
# that added no router violation, the best (flow/lib/eco.tcl, proc better)
# becomes the variant's 5_route, and ORFS finishes the variant from there.
# The variant has no earlier stages, so finish is told to take 5_route as it
# stands (-o), or ORFS would rebuild the variant from synthesis. Because -o
# also hides that 5_route is newer than the old 6_* results, those go first.
#
# The stage is redone only when the content of its inputs changes, like the
# stages before it: the base variant's routed database, its SDC and router
# report, the ECO scripts, the level's config.mk and the files in
# $(1)_ECO_INPUTS (set ahead of the call), and the cells left out. Their
# checksum is written to eco/inputs.sha1 once the variant is finished, and a
# later call with the same checksum and every result in place takes the
# variant as built. FORCE=eco redoes the stage.
# $(1) target prefix, $(2) design name
ECO_RESULT_FILES := 5_route_base.odb 5_4_eco_figures.txt 5_route.odb 6_final.odb 6_final.gds 6_final.v 6_final.sdc
define eco_level
$(1)_ECO_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/eco
$(1)_ECO_RUN = $$($(1)_RUN) FLOW_VARIANT=eco
$(1)_SIGNOFF_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/signoff
$(1)_ECO_STAMP_INPUTS = $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc $$($(1)_REPORTS)/5_route_drc.rpt \
  $$(wildcard $(ROOT)/flow/lib/eco*.tcl) $$($(1)_CONFIG) $$($(1)_ECO_INPUTS)

.PHONY: $(1)-eco $(1)-signoff-files
$(1)-eco: $(1)-route
	@mkdir -p $$($(1)_ECO_RESULTS)
	@sum=$$$$( { cat $$($(1)_ECO_STAMP_INPUTS); echo '$(ASAP7_DONT_USE)'; } | sha1sum | cut -c1-40 ) || exit 1; \
	missing=$$$$(cd $$($(1)_ECO_RESULTS) && for name in $(ECO_RESULT_FILES); do [ -s $$$$name ] || echo $$$$name; done); \
	if [ "$(FORCE)" != eco ] && [ -z "$$$$missing" ] \
	   && [ "$$$$sum" = "$$$$(cat $$($(1)_ECO_RESULTS)/inputs.sha1 2>/dev/null)" ]; then \
	  echo "$(1)-eco: inputs unchanged (checksum $$$$sum), the eco variant stands as built"; \
	  exit 0; \
	fi; \
	echo "$(1)-eco: inputs changed or results missing, the stage will run"; \
	rm -f $$($(1)_ECO_RESULTS)/inputs.sha1; \
	set -x; \
	cp $$($(1)_RESULTS)/5_route.odb $$($(1)_ECO_RESULTS)/5_route_base.odb && \
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_ECO_RESULTS)/5_route_base.sdc && \
	cp $$($(1)_REPORTS)/5_route_drc.rpt $$($(1)_ECO_RESULTS)/5_route_base_drc.rpt && \
	rm -f $$($(1)_ECO_RESULTS)/6_* && \
	$$($(1)_ECO_RUN) RUN_SCRIPT=$(ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	$$($(1)_ECO_RUN) -o $$($(1)_ECO_RESULTS)/5_route.odb -o $$($(1)_ECO_RESULTS)/5_route.sdc finish && \
	echo $$$$sum > $$($(1)_ECO_RESULTS)/inputs.sha1

# FILES FOR SIGN-OFF
# Sign-off reads the level from $(1)_SIGNOFF_RESULTS. The eco variant is
# copied there only if it was made from the current base database, is
# finished, and is no worse than the base in any figure that the stage
# measures and better in one; the base variant is copied otherwise. The
# figures are those of eco/5_4_eco_figures.txt, where a larger slack, a
# smaller negative total, fewer violations and a narrower port register
# window (a level without one has none) are better.
$(1)-signoff-files: $(1)-final
	@mkdir -p $$($(1)_SIGNOFF_RESULTS)
	@eco=$$($(1)_ECO_RESULTS); variant=base; \
	if [ -f $$$$eco/6_final.odb ] && [ -f $$$$eco/5_4_eco_figures.txt ] \
	   && cmp -s $$($(1)_RESULTS)/5_route.odb $$$$eco/5_route_base.odb; then \
	  variant=$$$$(awk '{ for (i = 2; i < NF; i += 2) value[$$$$1, $$$$i] = $$$$(i + 1) } \
	    END { better = 0; worse = 0; \
	      n = split("setup_wns setup_tns hold_wns hold_tns slews caps violations window", keys, " "); \
	      for (k = 1; k <= n; k++) { base = value["base", keys[k]]; eco = value["eco", keys[k]]; \
	        if (base == "" && eco == "" && keys[k] == "window") continue; \
	        if (base == "" || eco == "") { worse++; continue } \
	        sign = (keys[k] ~ /wns|tns/) ? 1 : -1; \
	        if (sign * (eco - base) > 0) better++; else if (sign * (eco - base) < 0) worse++ } \
	      print (better > 0 && worse == 0) ? "eco" : "base" }' $$$$eco/5_4_eco_figures.txt); \
	fi; \
	source=$$$$([ $$$$variant = eco ] && echo $$$$eco || echo $$($(1)_RESULTS)); \
	rm -f $$($(1)_SIGNOFF_RESULTS)/*; \
	for name in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef 6_final.def; do \
	  if [ -f $$$$source/$$$$name ]; then cp $$$$source/$$$$name $$($(1)_SIGNOFF_RESULTS)/; fi; \
	done; \
	cp $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_SIGNOFF_RESULTS)/; \
	echo $$$$variant > $$($(1)_SIGNOFF_RESULTS)/variant; \
	echo "$(1): sign-off reads the $$$$variant variant ($$($(1)_SIGNOFF_RESULTS))"
endef

# Inputs of each level's ECO stage beyond its base database, ECO scripts and
# config.mk: the scripts of its finish, and at the top the ECO clock edits and
# the slice's views and GDS, which its timing and layout read.
slice_ECO_INPUTS = $(slice_FINAL_INPUTS)
top_ECO_INPUTS = $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/clock_buffers.tcl $(top_FINAL_INPUTS) \
  $(SLICE_VIEW_FILES) $(slice_RESULTS)/6_final.gds

$(eval $(call eco_level,slice,bbe_slice))
$(eval $(call eco_level,top,bbe))
