# Pictures of release 1.1 from the ECO's routed layout. The documents show them, so they are
# written to the run folder and committed.
PICTURES_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO_PICTURES = runs/eco1

.PHONY: eco-pictures eco-overview-picture eco-cells-picture

# $(1) picture name, $(2) further inputs, $(3) settings of flow/picture.tcl
define eco_picture
	@mkdir -p $(ECO_PICTURES)
	@$(STAMP) $(ECO_OUT)/stamps/picture_$(1) --log $(ECO_OUT)/logs/picture_$(1).log \
	  --inputs $(ECO_OUT)/8_route.def $(2) flow/picture.tcl --outputs $(ECO_PICTURES)/$(1).png -- \
	  PICTURE_DEF=$(ECO_OUT)/8_route.def PICTURE=$(ECO_PICTURES)/$(1).png $(3) $(PICTURE_COMMAND) flow/picture.tcl
endef

eco-pictures: eco-overview-picture eco-cells-picture

# the whole block with its pins, macros and always-on strips, without wires
eco-overview-picture: eco
	$(call eco_picture,overview,,PICTURE_PINS=1 PICTURE_NO_FILL=1 PICTURE_REGION_COLOR=#2a5bd7 \
	  PICTURE_RESOLUTION=0.25 "PICTURE_LABELS='{142 7.2 {always-on region}}'")

# The new cells in the south strip, with their nets over the other wires drawn faint, and once
# without wires. The wire colour is Qt's #AARRGGBB.
ECO_CELLS_SETTINGS = PICTURE_BASE_DEF=$(OUT)/8_route.def "PICTURE_AREA='50 0 115 14'" \
  PICTURE_RESOLUTION=0.025 PICTURE_NO_FILL=1

eco-cells-picture: eco
	$(call eco_picture,eco_cells,$(OUT)/8_route.def,$(ECO_CELLS_SETTINGS) PICTURE_WIRES=1 \
	  PICTURE_NO_POWER=1 PICTURE_NEW_NETS=1 PICTURE_WIRE_COLOR=#50808080)
	$(call eco_picture,eco_cells_placed,$(OUT)/8_route.def,$(ECO_CELLS_SETTINGS))

.DEFAULT_GOAL := $(PICTURES_DEFAULT_GOAL)
