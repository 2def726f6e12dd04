# Stepping A0's top as released in release 1.1 (commit f1ca861, run release11c):
# md5 of final.odb, and of final.gds with its header dates zeroed (scripts/fingerprint.py).
f7111e3c647eb61e6f7805f083afd6ed  build/attn_engine/final.odb
e33b9547a26879a649b6b72006038f2d  build/attn_engine/final.gds
