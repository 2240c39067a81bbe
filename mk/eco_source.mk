# ECO 01 on release 1.2: the work tree's sources copied and the ECO's patches applied, in name order
ECO01_DIR ?= build/eco01
ECO01_SOURCE ?= $(ECO01_DIR)/source
ECO01_DESIGN ?= $(ECO01_DIR)/design.json
ECO01_PATCHES = $(sort $(wildcard eco/eco01/*.patch))
ECO01_COPIED := rtl model tb tests doc sim murphi design.json

.PHONY: eco01-source eco01-design eco01-model-test

# patch exits 1 on a reject or on a patch already applied, and fuzz is refused so that every hunk
# lands exactly where it was written against the frozen sources
eco01-source:
	test -n "$(ECO01_PATCHES)"
	rm -rf $(ECO01_SOURCE) $(ECO01_DESIGN)
	mkdir -p $(ECO01_SOURCE)
	rsync -a --exclude __pycache__ $(ECO01_COPIED) $(ECO01_SOURCE)/

	for patch in $(ECO01_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO01_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	test -z "$$(find $(ECO01_SOURCE) -name '*.rej' -o -name '*.orig')"

	$(MAKE) --no-print-directory VARIANT=gated ECO01_DIR=$(ECO01_DIR) eco01-design

# release 1.2's design file, made as the top Makefile makes it for VARIANT=gated but from the
# copy's design.json, with every source, bench file and bench data path pointing into the copy
eco01-design:
	test "$(VARIANT)" = gated
	rm -f $(ECO01_DESIGN) $(ECO01_DESIGN).part
	$(PYTHON) -c "import json, os, sys; design = json.load(open('$(ECO01_SOURCE)/design.json')); \
		design['clocks'][0].update(period_ns=$(CORE_PERIOD_PS) / 1000, target_ns=$(CORE_PERIOD_PS) / 1000); \
		files = design['files']; at = files.index('rtl/clock_gate.sv') + 1; \
		files[at:at] = '$(DESIGN_VARIANT_FILES)'.split(); \
		design.update(defines='$(DESIGN_DEFINES)'.split()) if '$(DESIGN_DEFINES)' else None; \
		inside = lambda paths: [os.path.join('$(ECO01_SOURCE)', path) for path in paths]; \
		design.update(files=inside(design['files']), inc=inside(design['inc']), \
			spec=inside([design['spec']])[0], model=inside([design['model']])[0]); \
		design['bench'].update({key: inside(design['bench'][key]) for key in ('files', 'inc', 'data')}); \
		missing = [path for path in design['files'] + design['inc'] + design['bench']['files'] \
			+ design['bench']['data'] + [design['spec'], design['model']] if not os.path.exists(path)]; \
		sys.exit('missing in the copy: ' + ' '.join(missing)) if missing else None; \
		json.dump(design, sys.stdout, indent=2)" > $(ECO01_DESIGN).part
	mv $(ECO01_DESIGN).part $(ECO01_DESIGN)

eco01-model-test: eco01-source
	cd $(ECO01_SOURCE) && PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=. $(PYTHON) -m pytest -q \
		-o cache_dir=$(CURDIR)/$(ECO01_DIR)/pytest_cache tests/test_model.py
