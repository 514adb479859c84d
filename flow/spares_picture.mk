# Picture of the spare-cell clusters on release 1.2's routed block

SPARES_PICTURE_DEF ?= $(SPARES_RESULTS)/6_final.def

.PHONY: spares-picture
spares-picture:
	python3 scripts/spares_picture.py $(SPARES_PICTURE_DEF) flow/spares_recipe.tcl runs/spares.png
