# Patched copy of the frozen design for a change of function
