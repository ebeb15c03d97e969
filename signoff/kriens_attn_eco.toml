include = "signoff/kriens_attn.toml"
name = "kriens_attn-eco-$eco"

[vars]
eco = "none"

# A metal-only change keeps every cell in its place, the clock tree, the
# ports and the pins of the released layout
[frozen]
start = "build/kriens_attn/final/kriens_attn.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a change made on the spare cells in metal and vias only"
