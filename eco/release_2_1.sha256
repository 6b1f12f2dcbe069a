3437f14f31fb1fe96bcd49c1706cac42f3253e58b2b156c6a39abe88ac6ad75c  final.def
