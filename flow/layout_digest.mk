# Layout digest: every layer of the final DEF and GDS of a level, ECO metal included

# The final layout of an ECO level or a derivative lies in its own folder, and the base's in the grade's
LAYOUT_DIGEST_BUILD ?= $(if $(ECO)$(DERIVATIVE),$(ECO_BUILD),$(BUILD))
LAYOUT_DIGEST ?= runs/layout_digest_$(ECO_LEVEL).txt
LAYOUT_DIGEST_JOBS ?= 2
LAYOUT_DIGEST_SOURCE ?= the final layout in $(LAYOUT_DIGEST_BUILD)
LAYOUT_DIGEST_BAD ?= $(CHECK_DIR)/bad/layout_digest$(ECO_SUFFIX)
LAYOUT_DIGEST_RUN = $(PYTHON_EXE) runs/layout_digest.py --tech-lef $(TECH_LEF) --tech $(KLAYOUT_TECH) \
	--level $(ECO_LEVEL) --jobs $(LAYOUT_DIGEST_JOBS)
LAYOUT_DIGEST_FINAL = --def $(LAYOUT_DIGEST_BUILD)/14_final.def --gds $(LAYOUT_DIGEST_BUILD)/14_final.gds

.PHONY: layout-digest layout-digest-check layout-digest-check-fails
layout-digest:
	$(LAYOUT_DIGEST_RUN) $(LAYOUT_DIGEST_FINAL) --source "$(LAYOUT_DIGEST_SOURCE)" --output $(LAYOUT_DIGEST)

layout-digest-check:
	$(LAYOUT_DIGEST_RUN) $(LAYOUT_DIGEST_FINAL) --check $(LAYOUT_DIGEST)

# The check must reject a copy of the final DEF with one segment of a signal net's M7 wiring moved one track
# (64 nm) east, and a copy of the GDS with one M7 shape of a signal net moved the same, against the recorded
# digest, and name the M7 group each time. M7 runs north and south, and is layer 70/0 in the kit's GDS.
layout-digest-check-fails:
	mkdir -p $(LAYOUT_DIGEST_BAD)
	awk '/^NETS / { nets = 1 } \
		nets && !moved && /^ *NEW M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \) *$$/ \
		{ $$4 = $$4 + 64; moved = $$0 } { print } END { print "moved " moved > "/dev/stderr" }' \
		$(LAYOUT_DIGEST_BUILD)/14_final.def > $(LAYOUT_DIGEST_BAD)/moved.def 2> $(LAYOUT_DIGEST_BAD)/moved_def.txt
	! cmp -s $(LAYOUT_DIGEST_BUILD)/14_final.def $(LAYOUT_DIGEST_BAD)/moved.def
	! $(LAYOUT_DIGEST_RUN) --def $(LAYOUT_DIGEST_BAD)/moved.def --gds $(LAYOUT_DIGEST_BUILD)/14_final.gds \
		--check $(LAYOUT_DIGEST) | tee $(LAYOUT_DIGEST_BAD)/moved_def.log
	grep -q "differs: def nets M7$$" $(LAYOUT_DIGEST_BAD)/moved_def.log
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.top_cell(); shapes = top.shapes(layout.find_layer(70, 0)); \
		shape = next(shape for shape in shapes.each() if shape.property(1) not in ("VDD", "VSS")); \
		print("moved", shape, file=sys.stderr); shape.transform(db.Trans(round(0.064 / layout.dbu), 0)); \
		layout.write(sys.argv[2])' $(LAYOUT_DIGEST_BUILD)/14_final.gds $(LAYOUT_DIGEST_BAD)/moved.gds \
		2> $(LAYOUT_DIGEST_BAD)/moved_gds.txt
	! $(LAYOUT_DIGEST_RUN) --def $(LAYOUT_DIGEST_BUILD)/14_final.def --gds $(LAYOUT_DIGEST_BAD)/moved.gds \
		--check $(LAYOUT_DIGEST) | tee $(LAYOUT_DIGEST_BAD)/moved_gds.log
	grep -q "differs: gds M7 (layer 70/0)$$" $(LAYOUT_DIGEST_BAD)/moved_gds.log
	@echo "The layout digest check rejects the DEF with $$(cat $(LAYOUT_DIGEST_BAD)/moved_def.txt) and the GDS" \
		"with $$(cat $(LAYOUT_DIGEST_BAD)/moved_gds.txt), as it must"
