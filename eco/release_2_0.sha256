c030c28dc99ae955e357cde468c4132a642b7c4d231a18b938a94e28d1c4f821  final.def
