# ==============================================================================
# mle_top_scan_plain.toml  Top scan entries, chains without latches
# ==============================================================================

# Release 1.1's layout keeps the chains of release 1.0's flow, which hold
# only scan flops, so nothing is listed here.
