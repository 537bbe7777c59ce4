# a metal-only fix on the released block is held to the released block's limits and goals
include = "signoff/iseo_dss.limits.toml"
