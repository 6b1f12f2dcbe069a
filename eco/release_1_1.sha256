e45664bf334ffb59524e032531cbb27f8e8c90d9542004545aba8d0f3224086c  final.def
