# ECO STAGE
# A level's eco variant starts from a copy of its base variant's routed
# database. flow/lib/eco.tcl repairs slew and capacitance, then setup, then
# the hold endpoints under ECO_HOLD_MARGIN (ps, 12 unless given) at any
# corner, routes the changed nets again and times the result, in up to
# ECO_ROUNDS rounds (3 unless given). A level's ECO_CLOCK_TCL adds its own
# clock figures and edits (the top's port register window). The last round
# that added no router violation becomes the variant's 5_route, and ORFS
# finishes the variant from there.
# The variant has no earlier stages, so finish is told to take 5_route as it
# stands (-o), or ORFS would rebuild the variant from synthesis. Because -o
# also hides that 5_route is newer than the old 6_* results, those go first.
# $(1) target prefix, $(2) design name
define eco_level
$(1)_ECO_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/eco
$(1)_ECO_RUN = $$($(1)_RUN) FLOW_VARIANT=eco
$(1)_SIGNOFF_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/signoff

.PHONY: $(1)-eco $(1)-signoff-files
$(1)-eco: $(1)-route
	mkdir -p $$($(1)_ECO_RESULTS)
	cp $$($(1)_RESULTS)/5_route.odb $$($(1)_ECO_RESULTS)/5_route_base.odb
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_ECO_RESULTS)/5_route_base.sdc
	cp $$($(1)_REPORTS)/5_route_drc.rpt $$($(1)_ECO_RESULTS)/5_route_base_drc.rpt
	rm -f $$($(1)_ECO_RESULTS)/6_*
	$$($(1)_ECO_RUN) RUN_SCRIPT=$(ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$$($(1)_ECO_RUN) -o $$($(1)_ECO_RESULTS)/5_route.odb -o $$($(1)_ECO_RESULTS)/5_route.sdc finish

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

$(eval $(call eco_level,slice,bbe_slice))
$(eval $(call eco_level,top,bbe))
