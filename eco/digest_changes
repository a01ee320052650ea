test=ring,seed=12 Of its unknown addresses the run sent 0x15 to a tile, which answered with an error before the ECO and now reads LAST_DROP, so the patched run sends 0x17 and 0x1F instead. Its closing audit, which reads every register, also reads 0x15 and 0x16 of every tile.
