81a38ab40ecc1ec7dfdab391341c31d8b28708ce89493282eae7b04bdbf3d5ab  final.def
