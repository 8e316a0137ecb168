# The top's sign-off with the patched layout held to run 126's: no cell of
# the swap stage's database moved or removed, and the same ports, pins,
# outline and clock tree. Run 126's database is copied to the path below
# before the patch.
include = "signoff/qsr_top.toml"
name = "qsr_top"

[frozen]
start = "build/flow/qsr_top/run126/5_4_swap.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
