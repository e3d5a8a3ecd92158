# Documentation check

DOC_FILES = $(shell git ls-files '*.rst')
DOC_BAD := build/docs_fails

.PHONY: docs docs-fails

# Parse every reStructuredText file of the repository
docs:
	python3 doc/check_docs.py $(DOC_FILES)

# The check must reject a table whose row at line 9 runs into the column margin
docs-fails:
	mkdir -p $(DOC_BAD)
	printf 'Broken table\n============\n\n=====  =====\nPin    Level\n=====  =====\nclk    high\nrst_n  low\nscan_en  low\n=====  =====\n' \
		> $(DOC_BAD)/broken_table.rst
	! python3 doc/check_docs.py $(DOC_BAD)/broken_table.rst > $(DOC_BAD)/check.log 2>&1
	cat $(DOC_BAD)/check.log
	grep -q '^$(DOC_BAD)/broken_table.rst:9: ERROR: Malformed table. Text in column margin' $(DOC_BAD)/check.log
	@echo "The documentation check rejects the broken table at its file and line, as it must"
