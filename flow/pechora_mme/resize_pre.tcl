# The resizer leaves nets under case analysis alone, so scan_en would reach its 50 clock gates and 8 tiles
# unbuffered. It is freed for the repair here and held low again in resize_post.tcl.
unset_case_analysis [get_ports scan_en]
