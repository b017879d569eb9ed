# Metal-only change of the 1.3 layout
# The block's limits, and no cell added, removed, moved or resized against the start database
include = "signoff/beamformer.limits.toml"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
