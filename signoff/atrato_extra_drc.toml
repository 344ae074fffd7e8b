# The level atrato with the kit's extra DRC rules, for make drc-extra (signoff run --only drc, with its own --out).
# The rules take over an hour on this die, so the time-outs are six times the default.
include = "signoff/atrato.toml"
name = "atrato"
patience = 6

[decks]
extra_rules = true
