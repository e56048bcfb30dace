# A manifest whose checksum of the tile abstract is wrong
/"path": "kab_tile\/kab_tile.lef"/,/"sha256"/s/"sha256": "[0-9a-f]*"/"sha256": "0000000000000000000000000000000000000000000000000000000000000000"/
