# ============================================================================
# odc_153mhz_func.sdc : functional mode of the 153.6 MHz speed grade
# ============================================================================

# Ten cycles a sample; the crossings and reset releases get one core period
set core_period_ns  6.5104
set crossing_max_ns 6.5

source [file join [file dirname [info script]] odc_func.sdc]
