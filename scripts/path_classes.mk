# PATH CLASSES
# Worst setup and hold of each class of top-level path on the extracted layout, one corner a session, appended
# to one report. For another top database (an ECO's), set PATH_CLASS_DB, PATH_CLASS_SPEF and PATH_CLASS_REPORT.
PATH_CLASS_DB ?= $(TP)/9_final.odb
PATH_CLASS_SPEF ?= $(TP)/9_final.spef
PATH_CLASS_VIEW ?= $(CH)/$(CHANNEL)
PATH_CLASS_SDC ?= $(TOP_SDC)
PATH_CLASS_REPORT ?= $(TP)/reports/path_classes.txt
PATH_CLASS_CORNERS ?= SS FF
PATH_CLASS_THREADS ?= 2

.PHONY: report-path-classes

# The database and its parasitics are no prerequisites: pointed at another build, make would check that
# build's stage stamps against this checkout and start its stages again. A missing file fails the script.
report-path-classes:
	@mkdir -p $(dir $(PATH_CLASS_REPORT))
	@rm -f $(PATH_CLASS_REPORT)
	@for corner in $(PATH_CLASS_CORNERS); do \
	  log=$(basename $(PATH_CLASS_REPORT))_$$corner.log; \
	  start=$$(date +%s); \
	  if ! env BLOCK_VIEW=$(PATH_CLASS_VIEW) SDC_FILE=$(PATH_CLASS_SDC) INPUT_DB=$(PATH_CLASS_DB) SPEF=$(PATH_CLASS_SPEF) \
	    CORNER=$$corner CLASS_REPORT=$(PATH_CLASS_REPORT) \
	    openroad -no_init -no_splash -threads $(PATH_CLASS_THREADS) -exit scripts/report_path_classes.tcl > $$log 2>&1; then \
	    tail -5 $$log; echo "FAILED: path classes at $$corner, see $$log"; exit 1; fi; \
	  echo "path classes $$corner $$(( $$(date +%s) - start )) s"; \
	done
	@cat $(PATH_CLASS_REPORT)
