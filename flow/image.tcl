set build_dir build/flow
set input $::env(IMAGE_INPUT)
read_db $build_dir/$input.odb

# The supply mesh covers the whole core, so it is left out to show the cells.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$input.png
