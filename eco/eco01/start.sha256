3a6c365bd213180bc8542a2a4baba185d0318a2ca024e273afcbbb5cee793a33  kasai_msg.def
c2109ccac3fa5ec544b90c7c1eb81434a3c2787fdf3df3425a9905cc14e7480e  kasai_msg.gds
