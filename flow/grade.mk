# Layouts of a speed grade

.PHONY: grade grade-layout grade-spares grade-signoff

# Build both outlines of the grade to GDS
# The narrow outline starts from the wide grade's stitched database and
# takes its pins from the wide grade's final layout.
grade:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk grade-layout OUTLINE=tical GRADE=$(GRADE)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk grade-layout OUTLINE=tical_narrow GRADE=$(GRADE)

# Route, repair, add the spare cells and fill one outline
grade-layout:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk eco OUTLINE=$(OUTLINE) GRADE=$(GRADE)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk grade-spares OUTLINE=$(OUTLINE) GRADE=$(GRADE)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk grade-fill OUTLINE=$(OUTLINE) GRADE=$(GRADE)

grade-spares: $(SPARE_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-6_final.sdc do-6_report do-gds

# Judge one outline of the grade
SIGNOFF_RECORD ?=
grade-signoff:
	cd $(PROJECT_ROOT) && signoff run signoff/$(LEVEL).toml --out build/signoff/$(LEVEL) -j $(FLOW_THREADS) $(SIGNOFF_RECORD)
