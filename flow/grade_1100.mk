# Daroca-ISP 1.1 GHz grade settings

# Read after the base's settings by flow/flow.mk and flow/config.mk when
# FLOW_GRADE=1100. Only what differs from the base is set here.

# Period
export FUNC_SDC = $(PROJECT_DIR)/constraints/func_1100.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
