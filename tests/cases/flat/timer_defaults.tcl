# No settings: the timer keeps its own defaults.
