# SPARE CELLS
.PHONY: spare-leakage-tracker spare-leakage-chest spare-picture-tracker spare-picture-chest spare-check-case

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

# PICTURES
# The labels need the window, which is never shown, and an error in it
# does not reach the exit status, so the picture itself is checked.
build/%/spares.png: build/%/final.def scripts/spares_picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$($*_BLOCK_LEFS)" PICTURE_DEF=build/$*/final.def PICTURE_LEVEL=$* \
	  PICTURE_PNG=$(realpath build)/$*/spares.png openroad -gui -no_init scripts/spares_picture.tcl \
	  > build/$*/spares_picture.log 2>&1
	test -s $@
	grep '^picture ' build/$*/spares_picture.log

spare-picture-tracker: build/$(T)/spares.png
spare-picture-chest: build/$(C)/spares.png

# SPARE CHECK
# A resized and a moved spare in a copy of a level's database must fail the
# spare check with both faults listed.
SPARE_CASE_LEVEL ?= $(T)
SPARE_CASE_DB ?= build/$(SPARE_CASE_LEVEL)/final.odb
SPARE_CASE_RECORD ?= build/$(SPARE_CASE_LEVEL)/spares.txt

spare-check-case:
	LEVEL=$(SPARE_CASE_LEVEL) DB=$(SPARE_CASE_DB) SPARES=$(SPARE_CASE_RECORD) $(PNR) tests/cases/spare_check_case.tcl \
	  > build/$(SPARE_CASE_LEVEL)/spare_check_case.log 2>&1; \
	  status=$$?; grep -E '^(case|spare check|SPARE CHECK CASE)' build/$(SPARE_CASE_LEVEL)/spare_check_case.log; exit $$status
