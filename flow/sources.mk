# A patched copy of the release's sources, made again when a patch or a copied file changes in content.
# The patches are applied in the order listed. The checksum is written to a file of the make process's own, so that
# two makes that read the same copy side by side (CI's chains, or views beside a sign-off) never remove each other's.
SOURCE_COPIED := rtl tb model tests/model tests/cases

define source_copy_rule
$(1).sum: FORCE
	@mkdir -p $(dir $(1))
	@new=$$@.new.$$$$$$$$; sha256sum $(2) $$$$(find $(SOURCE_COPIED) -type f | sort) > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(1)/applied: $(1).sum
	rm -rf $(1)
	mkdir -p $(1)
	cp -r --parents $(SOURCE_COPIED) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@
endef

# the ECO's copy, and the grade's where it builds from patched sources
ECO_SRC := build/eco/src
ECO_PATCHES := eco/broadcast_guard.patch
$(eval $(call source_copy_rule,$(ECO_SRC),$(ECO_PATCHES)))

ifneq ($(filter-out $(ECO_SRC),$(SOURCE_DIR)),)
$(eval $(call source_copy_rule,$(SOURCE_DIR),$(SOURCE_PATCHES)))
# The ECO's patch names the bench's vector folder as the ECO's copy (tb/vectors under build/eco/src), so a bench run
# on another patched copy reads its vectors there: that copy is made whenever this one is. A grade sign-off from an
# empty build/ without it failed coverage and the bench on 'hash_checks.hex not read'.
$(SOURCE_DIR)/applied: $(ECO_SRC)/applied
endif
