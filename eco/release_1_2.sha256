# Release 1.2 final database, DEF and netlist: sha256sum of the files that make eco wrote in the release build of 1b5078c
d0e843b2ba0d86be84f48dc8b65b489b8ff623a94457fcf50fdce715e711a976  bachata_knn.odb
a8d5c68b04986fe5cde0ad2f6f62f1f9e98ad0506aab4d2fb09f66f632e5646b  bachata_knn.def
bb42eb3895de2a2b4115ab38934cb8edbe276d0f91e980afb9cf5e30017a6b9c  bachata_knn.v
