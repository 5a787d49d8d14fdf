ROOT := ../..

cases:
	cd $(ROOT) && python3 model/plb_model.py cases --out tests/cases

selftest:
	cd $(ROOT) && python3 model/plb_model.py selftest

.PHONY: cases selftest
