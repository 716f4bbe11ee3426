# ============================================================
# ofe_eco1.limits.toml
# Targets of metal revision 1 of ofe: the block's own
# ============================================================

include = "signoff/ofe.limits.toml"
