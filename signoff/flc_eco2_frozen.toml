# Exceptions of release 1.2's [frozen] placement check, written by scripts/eco_frozen_except.py through
# make eco2-frozen-except from release 1.1's and release 1.2's final layouts; do not edit by hand.
# Release 1.2's layout is not built yet, so the list is empty and make eco2-signoff's --check fails until
# the file is written from the layouts.
[frozen]
except = [
]
