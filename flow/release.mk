# RELEASES
# A release stays buildable: a work tree of its commit builds it with its own
# RTL, constraints and flow into a folder of its own. Its stages keep their
# own keys, so a second call only checks them. The inner make always gets
# the build folder of its own tree, whatever this one's is.
# $(call release_rules,NAME,DIR,COMMIT,TARGETS,LAYOUTS)
define release_rules
.PHONY: release-$(1)
release-$(1): $(2)/built

$(2)/release.key: FORCE
	$$(call flow_key,$$@,,$(3) $$(TOOLS_VERSIONS))

$(2)/built: $(2)/release.key
	rm -f $$@
	git cat-file -e $(3)^{commit} \
	  || { echo "release-$(1): commit $(3) is not in this clone"; exit 1; }
	if [ ! -f $(2)/tree/Makefile ]; then \
	  rm -rf $(2)/tree; git worktree prune; \
	  git worktree add --detach $(2)/tree $(3); \
	fi
	test "$$$$(git -C $(2)/tree rev-parse HEAD)" = $(3)
	mkdir -p $(2)/build
	ln -sfn $$(abspath $(2)/build) $(2)/tree/build
	for target in $(4); do \
	  $$(MAKE) -C $(2)/tree $$$$target FLOW_BUILD=build FLOW_THREADS=$$(FLOW_THREADS) || exit 1; \
	done
	ls $(5) > /dev/null
	sha256sum $(5) > $$@

$(5): $(2)/built
endef

# RELEASE 1.0
# The start of release 1.1's ECO on the routed top
RELEASE_COMMIT := cbad00fd956194cf02e2350c2c024b79d946284d
RELEASE_DIR := $(FLOW_BUILD)/release_1_0
RELEASE_TREE := $(RELEASE_DIR)/tree
RELEASE_BUILD := $(RELEASE_DIR)/build
RELEASE_LAYOUTS := $(foreach level,dtc_antenna cresco_dtc,$(addprefix $(RELEASE_BUILD)/$(level)/final.,odb def v gds)) \
  $(RELEASE_BUILD)/cresco_dtc/eco.sdc

$(eval $(call release_rules,1.0,$(RELEASE_DIR),$(RELEASE_COMMIT), \
  final-dtc_antenna abstract-dtc_antenna final-cresco_dtc,$(RELEASE_LAYOUTS)))

# RELEASE 1.1
# The pins and outline that release 1.2 keeps. Its top is the ECO on release
# 1.0, so its own tree builds release 1.0 again in a work tree below it.
RELEASE_1_1_COMMIT := 75755e322102a1515670269e0353ba200ff55d70
RELEASE_1_1_DIR := $(FLOW_BUILD)/release_1_1
RELEASE_1_1_BUILD := $(RELEASE_1_1_DIR)/build
RELEASE_1_1_LAYOUTS := $(foreach level,dtc_antenna cresco_dtc,$(addprefix $(RELEASE_1_1_BUILD)/$(level)/final.,odb def v gds))

$(eval $(call release_rules,1.1,$(RELEASE_1_1_DIR),$(RELEASE_1_1_COMMIT), \
  final-dtc_antenna abstract-dtc_antenna final-cresco_dtc,$(RELEASE_1_1_LAYOUTS)))

# KEPT PINS
# Release 1.2 keeps release 1.1's pins. Each level's list is written from
# release 1.1's final DEF and committed as flow/LEVEL/release_pins.txt, so
# that the flow places the pins without building release 1.1 first.
.PHONY: release-pins
release-pins: $(RELEASE_1_1_DIR)/built scripts/release_pins.py
	for level in dtc_antenna cresco_dtc; do \
	  $(PYTHON) scripts/release_pins.py --def $(RELEASE_1_1_BUILD)/$$level/final.def --release "release 1.1" \
	    --out flow/$$level/release_pins.txt || exit 1; \
	done
