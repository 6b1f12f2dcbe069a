fb726c6bb388268f61203da199a221d39885eed42654e9c19fa78373333dee55  final.def
