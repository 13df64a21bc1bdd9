# ==========================================================================
# func.sdc: functional mode of the flow, scan_en held low
# ==========================================================================

source $::env(RXBF_FUNC_SDC)

# Scan enable paths at the functional period are not a mode of the slice
set_case_analysis 0 [get_ports scan_en]
