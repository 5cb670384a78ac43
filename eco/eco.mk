# ECO 1 on release 1.1: FAIL_COLUMNS at 0x13
#
#   make eco-src       the patched RTL and testbench in build/eco/src

ECO_SRC = build/eco/src
ECO_PATCHES = eco/fail_columns.patch
ECO_TB_PATCHES = $(wildcard eco/fail_columns_tb.patch)

.PHONY: eco-src

# The copy is refreshed by content, so that stages reading it are redone
# only when a patch or a frozen source changes.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
