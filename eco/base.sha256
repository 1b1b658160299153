# Release 1.1 final database, DEF and netlist: sha256sum of the files that make eco wrote in the release build of a520a25
98b1c60e831789edc733245af29dbe862fcc3625a2e79ce8cc29cbf907dc297e  bachata_knn.odb
66c1559e934700e92a0473851de412aae2cf5dd6e68c48e4a04d3f2c44622d5f  bachata_knn.def
e55ba71d9862fd7e6a7e9483644b143c5648db6ebba52981f3b17cb80b2683b9  bachata_knn.v
