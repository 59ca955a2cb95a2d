# Writes a picture of a placed or routed level for the README.
# Environment: LEF_FILES, DEF_FILE, IMAGE, RESOLUTION (um a pixel)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
