# Routing use pictures of both routed levels, and the cells of the code ceiling ECO

# Tile edge of the pictures (um)
PICTURE_TILE ?= 20
# The pictures are drawn by the klayout module, which the machine's own Python has
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: pictures pictures-test pictures-code-limit pictures-code-limit-test
pictures: $(LANE)/final_use.png $(TOP)/final_use.png

$(LANE)/final_use.png: $(LANE)/final.def scripts/routing_use_image.py
	$(PICTURE_PYTHON) scripts/routing_use_image.py --def $< $(addprefix --lef ,$(KIT_LEFS) $(LANE_LEFS)) \
	  --tile $(PICTURE_TILE) --figures $(LANE)/final_use.txt --out $@

$(TOP)/final_use.png: $(TOP)/final.def scripts/routing_use_image.py
	$(PICTURE_PYTHON) scripts/routing_use_image.py --def $< $(addprefix --lef ,$(TOP_CHECK_LEFS)) \
	  --tile $(PICTURE_TILE) --figures $(TOP)/final_use.txt --out $@

# The picture must refuse the lane with its signal wiring stripped
pictures-test: $(LANE)/final.def
	PYTHON=$(PICTURE_PYTHON) sh tests/cases/routing_use_bad_input.sh $(LANE)/final.def $(KIT_LEFS) $(LANE_LEFS)

# Cells that the code ceiling ECO added, removed or moved on the routed top
pictures-code-limit: $(CODE_LIMIT)/eco_cells.png $(CODE_LIMIT)/final_use.png

$(CODE_LIMIT)/final_use.png: $(CODE_LIMIT)/final.def scripts/routing_use_image.py
	$(PICTURE_PYTHON) scripts/routing_use_image.py --def $< $(addprefix --lef ,$(TOP_CHECK_LEFS)) \
	  --tile $(PICTURE_TILE) --figures $(CODE_LIMIT)/final_use.txt --out $@

$(CODE_LIMIT)/eco_cells.png: $(CODE_LIMIT)/start.def $(CODE_LIMIT)/final.def scripts/eco_cells_image.py
	$(PICTURE_PYTHON) scripts/eco_cells_image.py --start $(CODE_LIMIT)/start.def --final $(CODE_LIMIT)/final.def \
	  $(addprefix --lef ,$(TOP_CHECK_LEFS)) --counts $(CODE_LIMIT)/eco_cells.txt --zoom $(CODE_LIMIT)/eco_cells_zoom.png --out $@

# The picture must refuse a missing or mismatched DEF and an ECO that changed nothing
pictures-code-limit-test: $(CODE_LIMIT)/start.def $(CODE_LIMIT)/final.def
	PYTHON=$(PICTURE_PYTHON) TEST_OUT=$(CODE_LIMIT)/eco_cells_test sh tests/cases/eco_cells_bad_input.sh \
	  $(CODE_LIMIT)/start.def $(CODE_LIMIT)/final.def $(TOP_CHECK_LEFS)
