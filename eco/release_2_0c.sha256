37801313d5219e5a3b0bd5c330f79ad6eea0c410f0e15e77a9d4c2578694cbcd  final.def
