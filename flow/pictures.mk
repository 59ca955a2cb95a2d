# LAYOUT PICTURES
# The floorplan of each finished level, with its cells coloured by unit,
# and a small picture of the top for the README. The legend of the unit
# colours is written to doc/layout_legend.rst on every run. A picture
# reads the finished layout that is there and never starts a stage.
PICTURE_WIDTH_dei_chan := 1400
PICTURE_WIDTH_dei_top := 3000
PICTURE_WIDTH_small := 1200
PICTURE_LEVEL_small := dei_top

# The GUI writes full-colour pictures of about 2 MB. Reducing them to a
# palette of 96 colours keeps every unit colour apart at a sixth of that.
PICTURE_COLOURS := 96

# The folder of each level's finished layout
PICTURE_FINAL_dei_chan := build/dei_chan/final
PICTURE_FINAL_dei_top := build/dei_top/final

.PHONY: $(LEVELS:%=picture-%) picture-small

#   $(1) picture name, $(2) level
define picture_rules
picture-$(1):
	@test -f $$(PICTURE_FINAL_$(2))/$(2).def || { echo "$$(PICTURE_FINAL_$(2))/$(2).def is missing"; exit 1; }
	@mkdir -p build/$(2)/logs build/$(2)/pictures
	@rm -f build/$(2)/pictures/layout_$(1).png
	@LEVEL=$(2) LEF_FILES="$$(LEFS_$(2))" DEF_FILE=$$(PICTURE_FINAL_$(2))/$(2).def WIDTH=$$(PICTURE_WIDTH_$(1)) \
		IMAGE=build/$(2)/pictures/layout_$(1).png LEGEND=doc/layout_legend.rst QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_picture.tcl > build/$(2)/logs/picture_$(1).log 2>&1 \
		|| { tail -5 build/$(2)/logs/picture_$(1).log; exit 1; }
	@test -s build/$(2)/pictures/layout_$(1).png \
		|| { tail -5 build/$(2)/logs/picture_$(1).log; echo "no picture written"; exit 1; }
	@if command -v magick > /dev/null; then \
		magick build/$(2)/pictures/layout_$(1).png -alpha off +dither -colors $$(PICTURE_COLOURS) \
			PNG8:doc/layout_$(1).png; \
	else \
		cp build/$(2)/pictures/layout_$(1).png doc/layout_$(1).png; \
		echo "ImageMagick not found, doc/layout_$(1).png is left in full colour"; \
	fi
	@grep '^picture:' build/$(2)/logs/picture_$(1).log
	@ls -l doc/layout_$(1).png
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level),$(level))))
$(eval $(call picture_rules,small,$(PICTURE_LEVEL_small)))
