# ==============================================================================
# views.mk                     Hand-off views, their checks and figures
# ==============================================================================

VIEWS        = build/views
FIGURES      = build/figures
CLOCK_WORK   = build/clock/final
FIGURES_RUN ?= run of commit $(shell git rev-parse --short HEAD)
PYTHON_EXE  ?= python3

.PHONY: views views-compare handoff-figures

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# GDS, LEF, netlist, SPEF at ss and ff, one SDC a mode and the timing models
# at ss (aged) and ff (func), each model in a session of its own corner
views: $(FLOW_RESULTS)/6_final.gds
	python3 scripts/handoff_views.py $(FLOW_RESULTS) $(VIEWS) --sram-views $(FLOW_VIEWS)

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------
# Both comparisons run, so that one miss does not hide the other
views-compare: views
	@status=0; \
	$(PYTHON_EXE) scripts/lef_gds_compare.py $(VIEWS)/sawatch_dpu.lef $(VIEWS)/sawatch_dpu.gds || status=1; \
	python3 scripts/model_compare.py $(VIEWS) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Figures of the integration and results documents
# ------------------------------------------------------------------------------
# The clock checks' figures are tabulated whether or not they meet their
# limits, which own-checks and the pending list judge. A check that stops
# before writing its figures leaves the tables unwritten, and this fails.
handoff-figures: views
	rm -f $(CLOCK_WORK)/func_*.log
	-$(MAKE) --no-print-directory clock-checks
	python3 scripts/handoff_figures.py $(FLOW_RESULTS) $(VIEWS) $(CLOCK_WORK) $(FIGURES) \
	  --run "$(FIGURES_RUN)" --sram-views $(FLOW_VIEWS)
