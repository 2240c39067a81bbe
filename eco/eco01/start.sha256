3a6c365bd213180bc8542a2a4baba185d0318a2ca024e273afcbbb5cee793a33  kasai_msg.def
5f8523b625a994f56e8629d767a29ce749f55ba42e29fbc0ab6f25bade797708  kasai_msg.gds
