# final layout by unit, without the supply straps
# the database is named by its absolute path, which no stage rule of the Makefile matches, so that
# the picture is drawn from the database in place and never starts the flow
.PHONY: unit-picture

# a variant's picture stands beside the released block's
UNIT_PICTURE := runs/final_units$(if $(VARIANT),_$(VARIANT)).png

unit-picture: $(UNIT_PICTURE)

$(PNR)/7_final_units.txt: $(abspath $(PNR)/7_final.odb) scripts/unit_picture.tcl
	@mkdir -p $(LOGS)
	PICTURE_DB=$< PICTURE_DATA=$@ $(OPENROAD) scripts/unit_picture.tcl > $(LOGS)/7_final_units.log 2>&1 \
		|| { tail -20 $(LOGS)/7_final_units.log; exit 1; }

$(PNR)/7_final_units.png: $(PNR)/7_final_units.txt scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py $< $@

$(UNIT_PICTURE): $(PNR)/7_final_units.png
	cp $< $@
