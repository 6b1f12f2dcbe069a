47ecc89e4716e8502187776237cdfd623d1ec7f3796801db3ac7a2c43819b191  final.def
