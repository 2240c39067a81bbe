.PHONY: model-test cases

model-test:
	mkdir -p $(BUILD)/model
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -o cache_dir=$(BUILD)/model/pytest_cache tests/test_model.py

# regenerate in place, then fail when the result differs from the committed files
cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m model.write_cases tests/cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)"
