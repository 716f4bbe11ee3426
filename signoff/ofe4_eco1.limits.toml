# ============================================================
# ofe4_eco1.limits.toml
# Targets of metal revision 1 of ofe4: the block's own
# ============================================================

include = "signoff/ofe4.limits.toml"
