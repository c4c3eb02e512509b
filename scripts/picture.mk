# ==============================================================================
# picture.mk -- floorplan picture for the README
# ==============================================================================

.PHONY: layout-picture

LAYOUT_PICTURE ?= doc/layout.png

# The klayout module draws the labels, so the picture needs PYTHON_EXE.
layout-picture:
	$${PYTHON_EXE:-python3} scripts/floorplan_picture.py $(FINAL_DIR)/$(TOP).def $(LAYOUT_PICTURE)
