0000000000000000000000000000000000000000000000000000000000000000  eco/release_1.0.sha256
