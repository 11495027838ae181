# ORFS design configuration of the derivative dsc8 from the clock tree on: dsc's, then dsc8's own settings.
DSC8_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(DSC8_FLOW_DIR)../config_route.mk
include $(DSC8_FLOW_DIR)settings.mk
