# Kit update

# Banned cells
# Inverting AND-OR and OR-AND cells with exactly this many inputs, and
# inverters and buffers whose drive field is below min_drive
[ban]
gate_inputs = 4
min_drive = 2.0

# Wire capacitance per unit length
# Ground and coupling capacitance of these routing layers, in the placement
# RC and in the extraction rules; resistance is left as it is
[capacitance]
layers = ["M2", "M3", "M4", "M5"]
factor = 1.10
