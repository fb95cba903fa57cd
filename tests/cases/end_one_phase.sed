s/^    end_exchange_at(1);$/    end_exchange_at(0);/
