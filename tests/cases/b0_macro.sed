# The register file mirrored in place
# expect macros moved or turned
/ u_pending.u_table /s/) N ;/) FN ;/
