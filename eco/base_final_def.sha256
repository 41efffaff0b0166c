5d36d01468531a6733b6833ce1fb29466f683d9ac5facb2dba3e035f0d0c408d  final.def
