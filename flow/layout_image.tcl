# Layout picture

# Read the kit's views and the final layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Save the whole die
puts "Writing $::env(IMAGE_FILE)"
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
