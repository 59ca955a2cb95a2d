# PIN MAP
# The top's pins by edge, layer and bus, from the DEF of its finished
# layout, for the integration notes. The script fails on a DEF that it
# cannot read and on a signal pin that is not on exactly one edge.
PIN_MAP_DEF ?= build/dei_top/final/dei_top.def
PIN_MAP_OUT := doc/pin_map.rst

.PHONY: pin-map
pin-map: $(PIN_MAP_DEF)
	@python3 scripts/pin_map.py $< --command "make pin-map" --out $(PIN_MAP_OUT)
