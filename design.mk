# the design description that the flow and the own checks follow, and the
# tracker size that it sets for the RTL and the testbench
DESIGN ?= design.json
TRACKER_ENTRIES := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['defines']['SF_TRACKER_ENTRIES'])")
ifeq ($(TRACKER_ENTRIES),)
$(error $(DESIGN) sets no SF_TRACKER_ENTRIES)
endif
