# Pictures of the final layout: the routed view (the picture target of the back
# end) and the macros with the supply grid, large and README size

BACKEND_DIR ?= build/backend
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_TITLE ?=
PICTURE_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(CELL_VIEWS)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GRID_PICTURE_WIDTH ?= 1600
GRID_PICTURE_SMALL_WIDTH ?= 900

.PHONY: picture-grid layout-pictures

$(BACKEND_DIR)/layout_grid.png $(BACKEND_DIR)/layout_grid_small.png &: $(BACKEND_DIR)/fill.done scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BACKEND_DIR)/final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
		--out $(BACKEND_DIR)/layout_grid.png $(GRID_PICTURE_WIDTH) \
		--out $(BACKEND_DIR)/layout_grid_small.png $(GRID_PICTURE_SMALL_WIDTH) \
		$(if $(PICTURE_TITLE),--title "$(PICTURE_TITLE)") > $(BACKEND_DIR)/layout_grid.log 2>&1 \
		|| { grep -v 'No mapping for layer' $(BACKEND_DIR)/layout_grid.log | tail -20; exit 1; }
	grep '^layout picture' $(BACKEND_DIR)/layout_grid.log

picture-grid: $(BACKEND_DIR)/layout_grid.png $(BACKEND_DIR)/layout_grid_small.png
layout-pictures: picture picture-grid
