# Pictures of the routed layout. The documents show them, so they are written to the run folder
# and committed.
PICTURES_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PICTURE_RUN ?= route5
PICTURES = runs/$(PICTURE_RUN)

.PHONY: pictures overview-picture

pictures: overview-picture

# the whole block with its pins, macros and always-on strips, without wires or bumps
overview-picture: route
	@mkdir -p $(PICTURES)
	@$(STAMP) $(OUT)/stamps/picture_overview --log $(OUT)/logs/picture_overview.log \
	  --inputs $(OUT)/8_route.def flow/picture.tcl --outputs $(PICTURES)/overview.png -- \
	  PICTURE_DEF=$(OUT)/8_route.def PICTURE=$(PICTURES)/overview.png PICTURE_PINS=1 PICTURE_NO_FILL=1 \
	  PICTURE_REGION_COLOR=#2a5bd7 PICTURE_RESOLUTION=0.25 "PICTURE_LABELS='{142 7.2 {always-on region}}'" \
	  $(PICTURE_COMMAND) flow/picture.tcl

.DEFAULT_GOAL := $(PICTURES_DEFAULT_GOAL)
