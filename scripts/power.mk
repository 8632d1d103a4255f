# Feed points of the IR-drop analysis of both levels

# The sign-off configurations take power.sources only as literal TOML, so the lists are
# generated into signoff/LEVEL.sources.toml, which each configuration includes and which is
# committed. Both come from the top's routed DEF: rerun this after the top's grid or tile
# placement changes, and sign the tile off again when its list changes.
#
#   make power-sources   both lists, from build/arauca_wfg/final.def

# chip's TopMetal2 straps over the top (integration notes, section Power)
TOPMETAL2_PITCH = 100
TOPMETAL2_WIDTH = 10
TOPMETAL2_OFFSET = 25

.PHONY: power-sources
power-sources: signoff/arauca_wfg.sources.toml signoff/wfg_tile.sources.toml

signoff/arauca_wfg.sources.toml: build/arauca_wfg/final.def scripts/feed_points.py scripts/power.mk
	python3 scripts/feed_points.py top --def $< --pitch $(TOPMETAL2_PITCH) --width $(TOPMETAL2_WIDTH) \
	    --offset $(TOPMETAL2_OFFSET) --output $@

signoff/wfg_tile.sources.toml: build/arauca_wfg/final.def build/wfg_tile/views/wfg_tile.lef scripts/feed_points.py
	python3 scripts/feed_points.py tile --def $< --lef build/wfg_tile/views/wfg_tile.lef --output $@

# The top's list follows its own DEF, so its sign-off renews both lists first. The tile's
# sign-off does not wait for the top and reads the committed list.
arauca_wfg-signoff: power-sources
