fa025c50d4cc947b724a84bc0ef341163e993bdc4f1c85d768eb3aa3a9453dd7  final.def
