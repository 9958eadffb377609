# The layout leaves scan_en free, so that placement and hold repair also see the
# scan shift paths and buffer the enable. Sign-off holds it by mode.
unset_case_analysis [get_ports scan_en]
