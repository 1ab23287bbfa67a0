# ============================================================================
# flat_shift_untimed_bad.tcl : scan_en held at the partitions' clock gates
# ============================================================================

# A constant 1 on the gates' SE pins drops their rising arc in the timer,
# which must leave the gated flops' shift paths untimed
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
