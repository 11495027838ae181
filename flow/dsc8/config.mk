# ORFS design configuration of the derivative dsc8 up to placement: dsc's, then dsc8's own settings.
DSC8_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(DSC8_FLOW_DIR)../config.mk
include $(DSC8_FLOW_DIR)settings.mk
