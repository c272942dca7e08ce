ECO := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/poor_match.patch
ECO_INPUTS := design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.txt tb/models/*.v tests/reset/*.txt)
ECO_BENCH := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

# the patched RTL in the order of design.json, for synthesis and equivalence of the ECO
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
export ECO_RTL

.PHONY: eco-source

eco-source: $(ECO)/source.done

# The patch is applied to a fresh copy, and a file of the patched copy is replaced only where its content
# changed, so that what reads the copy is redone for a change of content and not of date. A hunk that
# needs fuzz or does not apply fails the target.
$(ECO)/source.done: $(ECO_PATCH) $(ECO_INPUTS) eco/source.mk eco/design.py
	rm -rf $(ECO)/patched
	mkdir -p $(ECO)/patched $(ECO_SOURCE)
	cp -R rtl model tb tests design.json $(ECO)/patched/
	patch -d $(ECO)/patched -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- <$(ECO_PATCH)
	rsync -r --checksum --delete $(ECO)/patched/ $(ECO_SOURCE)/
	python3 eco/design.py $(ECO_SOURCE) >$(ECO)/design.json.new
	cmp -s $(ECO)/design.json.new $(ECO)/design.json || mv $(ECO)/design.json.new $(ECO)/design.json
	rm -rf $(ECO)/patched $(ECO)/design.json.new
	touch $@

$(ECO_RTL) $(ECO_BENCH) $(ECO)/design.json: $(ECO)/source.done
	@test -f $@

# The poor-match blocks of the patched extremes run, one best SAD at a time: from 4,096 on they must fail
# on release 1.5's RTL and routed netlist and pass on the patched RTL, and the block of 4,095 must pass on
# release 1.5 and fail on a copy of the patched RTL whose threshold is 4,095. The netlist is 1.5's routed one.
# Set POOR_MATCH_RTL to the patched copy to see the check fail where the blocks pass.
POOR_MATCH_RTL ?= .
POOR_MATCH_NETLIST ?= $(LME)/final.v

.PHONY: check-poor-match-1-5

check-poor-match-1-5: $(ECO)/source.done $(POOR_MATCH_NETLIST) $(PLATFORM_DIR)/config.mk
	SIMULATOR="$(SIMULATOR)" NETLIST_SIMULATOR="$(NETLIST_SIMULATOR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	sh eco/poor_match_1_5.sh $(ECO_SOURCE) $(POOR_MATCH_RTL) $(POOR_MATCH_NETLIST) $(CHECKS)/poor_match
