# ============================================================================
# odc_flow_153mhz_capture.toml : layout files of the grade's capture trial
# ============================================================================
# The grade with its memory capture registers at the pins and the memories'
# clock pins moved up the tree (flow/153mhz_capture_settings.tcl), judged
# with -D layout=flow_153mhz_capture

[files]
synth = "build/odc_153mhz_capture/synth/odc.v"
def   = "build/odc_153mhz_capture/final/odc.def"
gds   = "build/odc_153mhz_capture/final/odc.gds"

[frozen]
start  = "build/odc_1.4/final/odc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 153.6 MHz grade is placed and routed anew inside release 1.4's outline and pins"
