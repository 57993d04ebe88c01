# rfp_slice, route fix stage

# No slew fix: the slice's ECO leaves no pin over the slew limit (run 44's
# sign-off electrical check passes), so fix_slew_buffer is not set.
