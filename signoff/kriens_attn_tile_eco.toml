include = "signoff/kriens_attn.toml"
name = "kriens_attn-tile-eco-$eco"

[vars]
eco = "none"

# No [frozen] section. The top's DEF is the released one, and sign-off
# refuses to compare a start layout with itself. The top's own layout is
# held by make eco-top-gds instead, whose merge with the released tile must
# give the released top GDS byte for byte.
