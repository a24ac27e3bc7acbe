BUILD ?= build
FINDING_DIR ?= $(BUILD)/findings

# each finding's fault, brought back on a copy of rtl/ by its patch in tests/faults, as a bad input of its tests
FINDING_IDS = $(basename $(notdir $(wildcard tests/faults/*.patch)))
FINDING_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# the copy's sources, in the order of rtl/, which exist once $(FINDING_DIR)/ID/patched is made: $(1) finding
finding_rtl = $(addprefix $(FINDING_DIR)/$(1)/,$(FINDING_SOURCES))

$(FINDING_DIR)/%/patched: tests/faults/%.patch $(FINDING_SOURCES)
	rm -rf $(FINDING_DIR)/$*
	mkdir -p $(FINDING_DIR)/$*
	cp -r rtl $(FINDING_DIR)/$*/
	patch -d $(FINDING_DIR)/$* -p1 --no-backup-if-mismatch < $< > $(FINDING_DIR)/$*/patch.log \
	  || { cat $(FINDING_DIR)/$*/patch.log; exit 1; }
	touch $@

finding-copies: $(addprefix $(FINDING_DIR)/,$(addsuffix /patched,$(FINDING_IDS)))

.PHONY: finding-copies
