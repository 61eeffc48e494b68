# CLIP-STATUS ECO
# The frozen RTL, bench and model stay as released. The ECO's sources are a copy with the
# RTL patch and then the bench patch applied, described by eco/clip_status.json.
CLIP_DIR     = build/eco/clip_status
CLIP_DESIGN  = $(CLIP_DIR)/design
CLIP_PATCHES = eco/clip_status_rtl.patch eco/clip_status_bench.patch
CLIP_CONFIG  = signoff/uakari_rpn_clip.toml

.PHONY: clip-design
clip-design:
	rm -rf $(CLIP_DESIGN) && mkdir -p $(CLIP_DESIGN)
	cp -r rtl tb model tests $(CLIP_DESIGN)/
	for patch in $(CLIP_PATCHES); do patch -p1 -s -d $(CLIP_DESIGN) < $$patch || exit 1; done
