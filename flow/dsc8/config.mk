# ORFS design configuration of the derivative dsc8 up to placement: dsc's, then dsc8's own settings.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))settings.mk
