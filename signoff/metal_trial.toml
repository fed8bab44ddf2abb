include = "signoff/loughrea_brc.toml"

# The routed database that the change starts from. -D trial_start=... points it at a kept copy, because the
# build folder is overwritten by the next build.
[vars]
trial_start = "build/pnr/6_final.def"

# METAL-ONLY CHANGE
# The cells, their places and the fill are the base. The check counts a VIA12 on M1 as well as on V1, so a
# spare's input landed on its pin would fail an M1 entry although the M1 mask is unchanged: M1 and the
# layers below it are compared as masks by scripts/base_masks.py instead. The supply mesh on M8 and M9 is
# held, because no spare connection needs it.
[frozen]
start = "$trial_start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a trial change that routes spare inverters into nets of each clock domain in the metal and via masks alone"
