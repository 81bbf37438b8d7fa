# ============================================================================
# crossing.mk : reset sweeps across the AHB-Lite crossing
# ============================================================================

.PHONY: crossing-review
crossing-review:
	bash scripts/crossing_review.sh
