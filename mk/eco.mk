# ----------------------------------------------------------------------------
# eco.mk   Patched sources and bench of release 1.2
# ----------------------------------------------------------------------------

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCH   := eco/polarity.patch
ECO_CONFIG  := signoff/tcon_top_1_2.toml
ECO_JOBS    ?= 4

# CI runs the patched bench alone, within its time; coverage and mutants of
# the patched copy run here by default and in the change's sign-off
ECO_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Folders copied whole, and the files beside them
ECO_DIRS    := rtl tb
ECO_FILES   := design.json

.PHONY: eco-source eco-bench

# ============================================================================
# Patched copy
# ============================================================================

# The copy is made again only when the patch, the sources or this file change
# in content. Release 1.1's sources stay as they are, so that its database can
# be rebuilt.
eco-source:
	@hash=$$(find $(ECO_DIRS) $(ECO_FILES) $(ECO_PATCH) mk/eco.mk -type f | LC_ALL=C sort | xargs sha256sum | \
	  sha256sum | cut -c 1-64); \
	if [ -f $(ECO_SRC)/.sources ] && [ "$$(cat $(ECO_SRC)/.sources)" = "$$hash" ]; then \
	  echo "eco-source: $(ECO_SRC) is up to date"; exit 0; fi; \
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && \
	cp -r $(ECO_DIRS) $(ECO_FILES) $(ECO_SRC).new/ && \
	patch -p1 -d $(ECO_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(ECO_PATCH) > $(ECO_SRC).new/patch.log 2>&1 || \
	  { cat $(ECO_SRC).new/patch.log; echo "eco-source: FAIL $(ECO_PATCH) does not apply cleanly"; exit 1; }; \
	if find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  cat $(ECO_SRC).new/patch.log; echo "eco-source: FAIL $(ECO_PATCH) left rejects"; exit 1; fi; \
	python3 -c 'import json, sys; \
	  prefix, dirs, path = sys.argv[1] + "/", sys.argv[2].split(), sys.argv[3]; \
	  moved = lambda files: [prefix + f if f.split("/")[0] in dirs else f for f in files or []]; \
	  design = json.load(open(path)); \
	  design["files"], design["inc"] = moved(design["files"]), moved(design["inc"]); \
	  bench = design["bench"]; \
	  bench["files"], bench["inc"], bench["data"] = moved(bench["files"]), moved(bench["inc"]), moved(bench["data"]); \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(ECO_SRC) "$(ECO_DIRS)" $(ECO_SRC).new/design.json || { echo "eco-source: FAIL design.json"; exit 1; }; \
	echo "$$hash" > $(ECO_SRC).new/.sources; \
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); \
	grep -E '^patching file' $(ECO_SRC)/patch.log; \
	echo "eco-source: $(ECO_PATCH) applied in $(ECO_SRC)"

# ============================================================================
# Bench, coverage and mutants on the patched copy
# ============================================================================

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only $(ECO_BENCH_CHECKS) -j $(ECO_JOBS) --out $(ECO_BUILD)/bench
