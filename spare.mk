# SPARE CELLS
.PHONY: spare-leakage-tracker spare-leakage-chest

# LEAKAGE
# One session a corner, each with the kit's views of that corner alone.
SPARE_CORNERS = typical slow

build/%/spare_leakage.txt: build/%/final.def scripts/spare_leakage.tcl
	echo "level corner spares spare_leakage_uw cells cell_leakage_uw spare_share_pct" > $@.part
	for corner in $(SPARE_CORNERS); do \
	  LEVEL=$* CORNER=$$corner DEF=build/$*/final.def $(OPENROAD) scripts/spare_leakage.tcl \
	    > build/$*/spare_leakage_$$corner.log 2>&1 || exit 1; \
	  grep '^LEAKAGE ' build/$*/spare_leakage_$$corner.log | cut -d ' ' -f 2- >> $@.part || exit 1; \
	done
	mv $@.part $@
	column -t $@

spare-leakage-tracker: build/$(T)/spare_leakage.txt
spare-leakage-chest: build/$(C)/spare_leakage.txt
