# Die-to-die PHY views

PHY_WIDTH ?= 44
PHY_HEIGHT ?= 44

.PHONY: phy-views

# Rewrite the PHY's LEF and Liberty, for example after the tile's notch changes
phy-views:
	$(PYTHON) scripts/make_phy_views.py --width $(PHY_WIDTH) --height $(PHY_HEIGHT) --out views
