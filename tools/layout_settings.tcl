# ============================================================================
# layout_settings.tcl : router settings that are the router's own commands
# ============================================================================

# The router buffers nets into and over hardened blocks against switching neighbours unless told otherwise. No
# limit of the specification or of sign-off asks for that, and at the top it added about 17,000 buffers at global
# route, strung in chains on the descriptor and partition nets. The setting is kept in the database.
set_signoff_parts -noise_cures 0
