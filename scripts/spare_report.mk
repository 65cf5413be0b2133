# ==============================================================================
# spare_report.mk
# Map of the spare groups on the final layout
# ==============================================================================

SPARE_ODB ?= build/flow/final/tical.odb

.PHONY: spare-map
spare-map:
	@test -r $(SPARE_ODB) || { echo "spare-map: $(SPARE_ODB) is missing"; exit 1; }
	mkdir -p build/reports
	TICAL_IN_ODB=$(SPARE_ODB) openroad -threads 1 -no_init -exit scripts/spare_map.tcl > build/reports/spare_map.log 2>&1
	grep "^spare_map: " build/reports/spare_map.log | sed 's/^spare_map: //' | tee build/reports/spare_map.txt
	@test "$$(grep -c 'cells$$' build/reports/spare_map.txt)" -gt 0 || { echo "spare-map: no groups"; exit 1; }

# ------------------------------------------------------------------------------
# Slack reserve for a metal-only change
# ------------------------------------------------------------------------------

# Every mode at every sign-off corner, on the sign-off run's parasitics
RESERVE_ODB      ?= build/flow/final/tical.odb
RESERVE_SPEF_DIR ?= build/signoff/tical/parasitics
RESERVE_OUT      ?= build/reports/reserve
RESERVE_CORNERS  := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: reserve-report
reserve-report:
	@test -r $(RESERVE_ODB) || { echo "reserve-report: $(RESERVE_ODB) is missing"; exit 1; }
	mkdir -p $(RESERVE_OUT)
	for mode in func_a func_b shift; do for entry in $(RESERVE_CORNERS); do \
	  corner=$${entry%%:*}; spef=$(RESERVE_SPEF_DIR)/$${entry#*:}.spef; \
	  test -r $$spef || { echo "reserve-report: $$spef is missing"; exit 1; }; \
	  TICAL_ROOT=$(CURDIR) TICAL_FLOW_DIR=$(CURDIR)/$(RESERVE_OUT) TICAL_THREADS=$(or $(THREADS),4) TMPDIR=/tmp \
	    RESERVE_MODE=$$mode RESERVE_CORNER=$$corner RESERVE_ODB=$(RESERVE_ODB) RESERVE_SPEF=$$spef \
	    openroad -threads $(or $(THREADS),4) -no_init -exit scripts/reserve_report.tcl \
	    > $(RESERVE_OUT)/$${mode}_$$corner.log 2>&1 || { tail -3 $(RESERVE_OUT)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(RESERVE_OUT)/*.log | grep "^reserve: " | tee $(RESERVE_OUT)/reserve.txt
	@test "$$(grep -c '^reserve: ' $(RESERVE_OUT)/reserve.txt)" = 72 || { echo "reserve-report: not 72 figures"; exit 1; }
