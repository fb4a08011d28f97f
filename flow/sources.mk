# Yildun-BTT RTL file list

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DESIGN_JSON = $(FLOW_ROOT)/designs/yildun_btt.json

# Read the list that the design description keeps, else every file in rtl/
ifneq ($(wildcard $(FLOW_DESIGN_JSON)),)
  FLOW_SOURCES ?= $(addprefix $(FLOW_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN_JSON)))
  FLOW_INCLUDES ?= $(addprefix $(FLOW_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(FLOW_DESIGN_JSON)))
else
  FLOW_SOURCES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
  FLOW_INCLUDES ?=
endif
