d6aa7991a59bc26245eb60f47a8cf470f89c16bda8e55662347be53e5ae1fa70  final.def
