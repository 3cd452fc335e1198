# Routing use pictures of both routed levels

# Tile edge of the pictures (um)
PICTURE_TILE ?= 20
# The pictures are drawn by the klayout module, which the machine's own Python has
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: pictures pictures-test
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
