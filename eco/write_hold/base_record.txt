# Digest of release 3.1's base layers, written by scripts/base_masks.py --write-record from the final GDS of
# release 3.1's release run (run 30, commit 409342e): digest, cells, base shapes
8a939bb44183bbe2d0c9b79f9b5e4a1632b65a70b26579c5b5adb06e131ca0d6 216 20656
