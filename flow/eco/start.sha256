10d30e8d7d05e49343c4835327be07529dfa0c66771c2c100ddb1ade57269b2e  build/partition/vdb_partition_final.def
062fa86c73fab9770779ec9cac2a5ad4ee606838327920079a27f13f9c4126b9  build/top/vdb_top_final.def
