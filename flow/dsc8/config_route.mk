# ORFS design configuration of the derivative dsc8 from the clock tree on: dsc's, then dsc8's own settings.
include $(dir $(lastword $(MAKEFILE_LIST)))../config_route.mk
include $(dir $(lastword $(MAKEFILE_LIST)))settings.mk
