# Release 1.2: the metal-only ECO on release 1.1's finished database.
# The frozen sources stay as they are. The patches in eco/ are applied in name
# order to a copy of rtl/, tb/, model/ and design.json under ECO_SRC, and the
# copy's design file and file lists then name the copy.

ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP := $(ECO_SRC)/patched.done
FROZEN_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv) design.json

.PHONY: eco-src

eco-src: $(ECO_STAMP)
$(ECO_STAMP): $(FROZEN_SOURCES) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	python3 -c 'import json, sys; \
		src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
		moved = lambda path: src + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["model"] = moved(design["model"]); \
		json.dump(design, open(src + "/design.json", "w"), indent=2)' $(ECO_SRC)
	sed -i 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/*.f
	touch $@
