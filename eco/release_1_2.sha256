fa3e725e8c3b0ea5deb1b51139ccdc358ce1f49179bb8719e3e8112a91fd7e36  final.def
