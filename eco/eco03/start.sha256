ae2773c987202801317a981f7ad78b9ea9089b7261433494148fc1e51cc2d209  kasai_msg.def
56dfe150d2bccd32a2bcb2e88281541454645017bf789b5cc4cb878ce7da1513  kasai_msg.gds
