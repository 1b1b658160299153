# Release 1.3 final database, DEF and netlist: sha256sum of the files that make eco wrote in the release build of b020f53
021dcf80740dc6d4e090a997029c60bcdf9626040092bc023b94911f5733233f  bachata_knn.odb
317bba0351675f5267f20884da161a29b73773f77a2f8b942e35650195852028  bachata_knn.def
62f1b283d5e87a161466637a66db6e987d6d2e4437f7346c4f04f590cedee262  bachata_knn.v
