5c119f342b40e4304c9758c8a2855addf008a8285b831e36fcc8d73f786d1281  final.def
