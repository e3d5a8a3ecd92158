# Metal-only change of function on the base layout
