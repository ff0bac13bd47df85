# RELEASE 1.0
# Release 1.1 is an ECO on release 1.0's routed top, so release 1.0 stays
# buildable: a work tree of its commit builds both levels with its own RTL,
# constraints and flow into a folder of its own. Its stages keep their own
# keys, so a second call only checks them.
RELEASE_COMMIT := cbad00fd956194cf02e2350c2c024b79d946284d
RELEASE_DIR := $(FLOW_BUILD)/release_1_0
RELEASE_TREE := $(RELEASE_DIR)/tree
RELEASE_BUILD := $(RELEASE_DIR)/build
RELEASE_LAYOUTS := $(foreach level,dtc_antenna cresco_dtc,$(addprefix $(RELEASE_BUILD)/$(level)/final.,odb def v gds)) \
  $(RELEASE_BUILD)/cresco_dtc/eco.sdc

.PHONY: release-1.0
release-1.0: $(RELEASE_DIR)/built

$(RELEASE_DIR)/release.key: FORCE
	$(call flow_key,$@,,$(RELEASE_COMMIT) $(TOOLS_VERSIONS))

$(RELEASE_DIR)/built: $(RELEASE_DIR)/release.key
	rm -f $@
	git cat-file -e $(RELEASE_COMMIT)^{commit} \
	  || { echo "release-1.0: commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	if [ ! -f $(RELEASE_TREE)/Makefile ]; then \
	  rm -rf $(RELEASE_TREE); git worktree prune; \
	  git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT); \
	fi
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = $(RELEASE_COMMIT)
	mkdir -p $(RELEASE_BUILD)
	ln -sfn $(abspath $(RELEASE_BUILD)) $(RELEASE_TREE)/build
	$(MAKE) -C $(RELEASE_TREE) final-dtc_antenna FLOW_THREADS=$(FLOW_THREADS)
	$(MAKE) -C $(RELEASE_TREE) abstract-dtc_antenna FLOW_THREADS=$(FLOW_THREADS)
	$(MAKE) -C $(RELEASE_TREE) final-cresco_dtc FLOW_THREADS=$(FLOW_THREADS)
	ls $(RELEASE_LAYOUTS) > /dev/null
	sha256sum $(RELEASE_LAYOUTS) > $@

$(RELEASE_LAYOUTS): $(RELEASE_DIR)/built
