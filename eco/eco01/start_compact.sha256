bb2b6b0366f0f6d3bbd9b9eb65dd5cccb144b2cc8f7bb1426d17753957332adb  kasai_msg.def
690c6ae05431e739cf6f13c79c7baf196637b19c7fd01f5207264fd69aaeb882  kasai_msg.gds
