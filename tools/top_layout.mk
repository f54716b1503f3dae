# Settings of the router's own at the top, given to every step of the top's
# layout once its design is loaded: top_layout.tcl stands as the step's
# wire values file and sources the platform's own first.
TOP_LAYOUT_HOOK := $(TOOLS_DIR)/top_layout.tcl
TOP_LAYOUT_ARGS := LAYER_PARASITICS_FILE=$(TOP_LAYOUT_HOOK)
