# Daroca-ISP functional mode of the 1.1 GHz speed grade

# The core clock at 909 ps with 3% setup uncertainty (27.3 ps). The video
# budgets are 45% of the period in (409.05 ps) and 50% out (454.5 ps), counted
# from the mean clk_core arrival as at 1.0 GHz. Each -max lies up to 0.1 ps
# above the budget and each -min up to 0.1 ps below it, so that both bounds
# hold whatever the rounding. Every other figure is the 1.0 GHz block's.
set ::core_grade {period 909 setup_uncertainty 27.3 video_in_max 409.1 video_in_min 409.0 video_out_max 454.6 video_out_min 454.4}
source [file join [file dirname [file normalize [info script]]] func.sdc]
