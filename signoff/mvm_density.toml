# Sign-off of the block mvm with the kit's density rules on its filled GDS
include = "signoff/mvm.toml"

[decks]
density = true
